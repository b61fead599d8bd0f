# Scan chain targets

# Read the design
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "Tracing scan chains of [$block getName] in $::env(CHECK_ODB)"
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Applying test case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
source flow/lib/scan_chains.tcl

set failures 0
proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Find the synchronizer first stages
set first_stages {}
set all_flops {}
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    lappend all_flops $inst
  }
}
foreach unit [scan_units $all_flops] {
  if {[llength $unit] > 1} {
    foreach inst $unit {
      set data [scan_pin_net $inst D]
      set driver [expr {$data eq "NULL" ? "NULL" : [scan_driver $data]}]
      if {$driver eq "NULL" || [lsearch -exact $unit [$driver getInst]] < 0} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
}

# Follow a net to the next scan input or to the output port
# Hold buffers and delay cells may stand between two flops of a chain. On the release build's
# top, chain 10 reached scan_out[10] through 13 buffers after nets were cut at 400 um, so the
# search follows up to 64, as the enable trace does.
proc next_in_chain {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
          return [list flop $inst]
        }
        if {[scan_is_buffer $inst]} {
          set output [scan_pin_net $inst X]
          if {$output ne "NULL"} {
            lappend next_frontier $output
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return [list none {}]
}

# Trace a scan enable back through its buffer tree
# Hold repair on the routed top left scan enable trees up to about 20 buffers deep.
proc enable_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
      return ""
    }
    set net [scan_pin_net [$driver getInst] A]
  }
  return ""
}

# Trace every chain from its input port
set visited {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  set port_in [$block findBTerm scan_in\[$index\]]
  set port_out scan_out\[$index\]
  if {$port_in eq "NULL"} {
    judge chain_$index 0 "no port scan_in\[$index\]"
    continue
  }
  set net [$port_in getNet]
  set length 0
  set clocks {}
  set last ""
  set enables_off 0
  set ending none
  while {1} {
    if {$net eq "NULL"} {
      break
    }
    lassign [next_in_chain $net $port_out] kind object
    if {$kind ne "flop"} {
      set ending $kind
      break
    }
    if {[dict exists $visited [$object getName]]} {
      set ending loop
      break
    }
    dict set visited [$object getName] $index
    incr length
    dict set clocks [scan_clock_of $object] 1
    if {[enable_port [scan_pin_net $object SCE]] ne "scan_en"} {
      incr enables_off
    }
    set last [$object getName]
    set net [scan_pin_net $object Q]
  }
  set faults {}
  if {$ending ne "port"} {
    lappend faults "broken after $length flops ($ending)"
  }
  if {[dict keys $clocks] ne [list $clock]} {
    lappend faults "clocks [dict keys $clocks], expected $clock"
  }
  if {[dict exists $first_stages $last]} {
    lappend faults "ends on synchronizer first stage $last"
  }
  if {$enables_off} {
    lappend faults "$enables_off flops with SCE off scan_en"
  }
  judge chain_$index [expr {[llength $faults] == 0 && $length > 0}] \
    [expr {[llength $faults] ? [join $faults ", "] : "$length flops on $clock, last $last"}]
}

# Every scan flop on exactly one chain
set orphans 0
foreach inst $all_flops {
  if {![dict exists $visited [$inst getName]]} {
    incr orphans
  }
}
judge chain_coverage [expr {$orphans == 0}] "[dict size $visited] of [llength $all_flops] scan flops on a chain, $orphans off every chain"

if {$failures} {
  puts "Scan chain check: $failures failed"
  exit 1
}
puts "Scan chain check: all passed"
