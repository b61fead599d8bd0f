# Scan chain stitching

# Chains come from SCAN_CHAINS, one CLOCK:INDEX a chain, from scan_in[INDEX] to scan_out[INDEX].
# Each clock's flops are shared out among its chains, and a chain never mixes clocks.

proc scan_is_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(df|edf)} [[$inst getMaster] getName]]
}

proc scan_is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Trace a clock pin back to its port
# Only buffers, inverters and clock gates may stand between them.
proc scan_clock_of {inst} {
  set net [scan_pin_net $inst CLK]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {dlclkp|sdlclkp} $master]} {
      set net [scan_pin_net $cell CLK]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
      set net [scan_pin_net $cell A]
    } else {
      break
    }
  }
  utl::error FLW 910 "No clock port found for [$inst getName]"
}

# Group synchronizer stages
# A synchronizer's flops stay together, first stage first, so that no chain ends on a first stage
# and a first stage feeds only its own next stage.
proc scan_units {flops} {
  set groups {}
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    set parent [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[regexp {(^|/)u_[a-z_]*sync[a-z_]*$} $parent]} {
      dict lappend groups $parent $inst
    } else {
      lappend units [list $inst]
    }
  }
  dict for {parent members} $groups {
    set in_group {}
    foreach inst $members {
      dict set in_group [$inst getName] $inst
    }
    set next {}
    set heads {}
    foreach inst $members {
      set data [scan_pin_net $inst D]
      set driver [expr {$data eq "NULL" ? "NULL" : [scan_driver $data]}]
      if {$driver ne "NULL" && [dict exists $in_group [[$driver getInst] getName]]} {
        dict set next [[$driver getInst] getName] $inst
      } else {
        lappend heads $inst
      }
    }
    set ordered {}
    foreach head [lsort -command scan_by_name $heads] {
      set inst $head
      while {1} {
        lappend ordered $inst
        if {![dict exists $next [$inst getName]]} {
          break
        }
        set inst [dict get $next [$inst getName]]
      }
    }
    if {[llength $ordered] != [llength $members]} {
      utl::error FLW 911 "Synchronizer $parent does not form simple stage chains"
    }
    lappend units $ordered
  }
  return $units
}

proc scan_by_name {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc scan_unit_name {a b} {
  return [scan_by_name [lindex $a 0] [lindex $b 0]]
}

# Order units in bands across the core, alternating direction
proc scan_serpentine {units band} {
  set keyed {}
  foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Cut the ordered units into chains of nearly equal length
# A part that would end on a synchronizer swaps it with the plain unit before it.
proc scan_split {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set parts {}
  set part {}
  set length 0
  set index 0
  foreach unit $units {
    lappend part $unit
    incr length [llength $unit]
    if {$length * $count >= $total * ($index + 1) && $index < $count - 1} {
      lappend parts $part
      set part {}
      incr index
    }
  }
  lappend parts $part
  set fixed {}
  foreach part $parts {
    for {set last [expr {[llength $part] - 1}]} {$last >= 0 && [llength [lindex $part $last]] > 1} {incr last -1} {}
    if {$last < 0} {
      utl::error FLW 912 "A chain holds only synchronizers"
    }
    set tail [lindex $part $last]
    set part [lreplace $part $last $last]
    lappend part $tail
    lappend fixed $part
  }
  return $fixed
}

# Find the chain's ends at its ports
# Port buffers may stand between a port and the first or last flop.
proc scan_chain_input {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set forward NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
          return $net
        }
        if {[scan_is_buffer $inst]} {
          set forward [scan_pin_net $inst X]
        }
      }
    }
    if {$forward eq "NULL"} {
      break
    }
    set net $forward
  }
  return $net
}

# Return the load on the last flop's net that leads to the output port
# The walk back through port buffers stops at a net with other loads. A tied-low output can
# share its buffered constant with logic inputs, and rewiring that buffer once fed a chain's
# last flop into u_mech_model.
proc scan_chain_output {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set load $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      break
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} {
      break
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  return [list $load $net]
}

# Connect one chain
proc scan_stitch {flops input_net output_load} {
  set block [ord::get_db_block]
  set previous $input_net
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }
  $output_load disconnect
  $output_load connect $previous
}

# Collect the flops of each clock
proc scan_flops_by_clock {} {
  set by_clock {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_is_flop $inst]} {
      dict lappend by_clock [scan_clock_of $inst] $inst
    }
  }
  return $by_clock
}

proc scan_chain_specs {} {
  set specs {}
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock index
    dict lappend specs $clock $index
  }
  return $specs
}

# Stitch every chain, in name order or by placement
proc scan_stitch_all {order} {
  set block [ord::get_db_block]
  set by_clock [scan_flops_by_clock]
  set specs [scan_chain_specs]
  foreach clock [dict keys $by_clock] {
    if {![dict exists $specs $clock]} {
      utl::error FLW 913 "No scan chain for the [llength [dict get $by_clock $clock]] flops of $clock"
    }
  }
  set band [expr {[info exists ::env(SCAN_BAND)] ? $::env(SCAN_BAND) : 40.0}]
  dict for {clock indices} $specs {
    set units [scan_units [dict get $by_clock $clock]]
    if {$order eq "name"} {
      set units [lsort -command scan_unit_name $units]
    } else {
      set units [scan_serpentine $units $band]
    }
    set parts [scan_split $units [llength $indices]]
    foreach index $indices part $parts {
      set ends [scan_chain_output scan_out\[$index\]]
      set input_net [scan_chain_input scan_in\[$index\]]
      set flops [concat {*}$part]
      scan_stitch $flops $input_net [lindex $ends 0]
      utl::info FLW 914 "Chain $index on $clock: [llength $flops] flops, last [[lindex $flops end] getName]"
    }
  }
}

# Free the tie cells that held the output ports
proc scan_remove_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match *conb* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        } else {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
