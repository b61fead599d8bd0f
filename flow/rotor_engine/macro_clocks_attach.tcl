# Macro clock pins on the register tree

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the ungated leaf nets of the tree
# A leaf is a clock buffer's net that reaches registers, with only buffers up to its root port.
set ::clock_leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(df|edf)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $::clock_leaves [$net getName]]} {
    continue
  }
  set root $net
  set gated 0
  while {[set driver [net_driver $root]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(clkbuf|buf)_} $master]} {
      set gated 1
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set port [lindex [$root getBTerms] 0]
  set driver [net_driver $net]
  if {!$gated && $port ne "" && [$port getName] eq "clk" && $driver ne "NULL"} {
    dict set ::clock_leaves [$net getName] [list $net [box_centre [[$driver getInst] getBBox]]]
  }
}

# Find the leaf buffer nearest to a pin
proc nearest_leaf {iterm} {
  lassign [box_centre [$iterm getBBox]] x y
  set best ""
  set best_distance 1e18
  dict for {name entry} $::clock_leaves {
    lassign $entry net centre
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Read the partition's insertion delay from its slow view
set channel [open build/bar_group/abstract/bar_group_slow.lib]
set view [read $channel]
close $channel
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> partition_latency]} {
  utl::error FLW 944 "No max_clock_tree_path in the partition's slow view"
}

# Take the mean arrival of the top's registers
set arrivals {}
dict for {name entry} $::clock_leaves {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend arrivals [get_property [sta_pin $iterm] arrival_max_rise]
    }
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean - $partition_latency}]
utl::info FLW 945 [format "Registers' mean clock arrival %.3f ns, partition insertion %.3f ns, partition pin target %.3f ns" \
  $mean $partition_latency $target]

# Find a spot 3 um outside the macro edge that holds a pin
proc beside_pin {inst iterm} {
  set outline [$inst getBBox]
  lassign [box_centre [$iterm getBBox]] x y
  set offset [ord::microns_to_dbu 3.0]
  if {$x <= [$outline xMin] + $offset} {
    set x [expr {[$outline xMin] - $offset}]
  } elseif {$x >= [$outline xMax] - $offset} {
    set x [expr {[$outline xMax] + $offset}]
  } elseif {$y <= [$outline yMin] + $offset} {
    set y [expr {[$outline yMin] - $offset}]
  } else {
    set y [expr {[$outline yMax] + $offset}]
  }
  return [list $x $y]
}

# Find the registers that capture an SRAM port's read data
# The data pins may reach them through buffers, up to six of them on run 25, the same depth
# that the clock balance check follows.
proc capture_clock_pins {inst port} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[regexp "^dout$port\\\[" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set pins {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if {[regexp {__(buf|clkbuf)_} $master]} {
          lappend next [[$load_inst findITerm X] getNet]
        } elseif {[set clock [$load_inst findITerm CLK]] ne "NULL"} {
          lappend pins $clock
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# The middle of the capture registers' arrivals
# The clock balance check holds an SRAM pin within 0.5 ns of its farthest capture register, and
# run 25 left two pins 0.71 and 0.83 ns from it while near their registers' mean, so a pin aims
# at the middle of the earliest and latest arrival, which lies nearest to the farthest.
proc capture_centre {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    lappend arrivals [get_property [sta_pin $iterm] arrival_max_rise]
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $iterms])}]
}

# Join each macro clock pin through a buffer beside it
# A partition's pin climbs from the nearest leaf until it is early by the partition's own
# insertion delay. An SRAM pin climbs from the nearest leaf until it is clocked with its
# capture registers, since a fixed level put the coupling SRAMs' clk0 up to 0.86 ns after their
# read-back registers. gate_capture is fed from the parent of the nearest leaf.
set macro_targets {}
set macro_captures {}
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set master [[$inst getMaster] getName]
  set captures {}
  if {[regexp {^clk([01])$} $pin_name -> port] && [string match sky130_sram_* $master]} {
    set captures [capture_clock_pins $inst $port]
  }
  if {[llength $captures]} {
    set net [nearest_leaf $iterm]
    set pin_target [capture_centre $captures]
  } else {
    set net [nearest_leaf $iterm]
    set pin_target $target
    if {$master ne "bar_group"} {
      set net [[[[net_driver $net] getInst] findITerm A] getNet]
    }
  }

  # Buffer the pin, then move the buffer up the tree while the pin is late
  # An SRAM pin aims 0.15 ns ahead of its registers, because the clock net repair below buffers
  # its long wire, and takes the closer of the last two levels.
  lassign [beside_pin $inst $iterm] x y
  $iterm connect $net
  estimate_parasitics -placement
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list [sta_pin $iterm]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_clock_buffer
  set buffer_input [[[net_driver [$iterm getNet]] getInst] findITerm A]
  estimate_parasitics -placement
  if {[llength $captures]} {
    set pin_target [expr {$pin_target - 0.15}]
  }
  if {$master eq "bar_group" || [llength $captures]} {
    set previous ""
    while {[set arrival [get_property [sta_pin $iterm] arrival_max_rise]] > $pin_target
           && [set driver [net_driver $net]] ne "NULL"} {
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[net_driver $parent] eq "NULL"} {
        break
      }
      set previous [list $net $arrival]
      set net $parent
      $buffer_input disconnect
      $buffer_input connect $net
      estimate_parasitics -placement
    }
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {[llength $captures] && $previous ne ""
        && [lindex $previous 1] - $pin_target < $pin_target - $arrival} {
      set net [lindex $previous 0]
      $buffer_input disconnect
      $buffer_input connect $net
      estimate_parasitics -placement
    }
  }
  dict set macro_targets $inst_name/$pin_name $pin_target
  if {[llength $captures]} {
    dict set macro_captures $inst_name/$pin_name $captures
  }
  utl::info FLW 946 [format "%s/%s from %s, clock arrival %.3f ns, target %.3f ns" $inst_name $pin_name [$net getName] \
    [get_property [sta_pin $iterm] arrival_max_rise] $pin_target]
}
global_connect

# Buffer the long new clock wires
# By default the repair allowed 3,160 um of wire, and the partitions' pins, fed from near the
# clock port 2.9 mm away, saw 1.8 ns of slew at the slow corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 600
estimate_parasitics -placement

# Move each late SRAM clock up the tree again after the repair
# The repair buffers the long wire to the pin, which made some SRAM pins up to 0.45 ns later
# than their capture registers. The first buffer of the chain moves to the parent net while
# that brings the pin closer to the middle of the registers' arrivals.
dict for {key captures} $macro_captures {
  set pin_name [lindex [split $key /] end]
  set inst_name [join [lrange [split $key /] 0 end-1] /]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set target_arrival [capture_centre $captures]
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  while {$arrival - $target_arrival > 0.15} {
    # Find the chain's first buffer, the load of a net with other loads
    set head [[[net_driver [$iterm getNet]] getInst] findITerm A]
    while {[set driver [net_driver [$head getNet]]] ne "NULL"
           && [llength [[$head getNet] getITerms]] == 2
           && [regexp {__(clkbuf|buf)_} [[[$driver getInst] getMaster] getName]]} {
      set head [[$driver getInst] findITerm A]
    }
    set attach [$head getNet]
    set driver [net_driver $attach]
    if {$driver eq "NULL"} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [net_driver $parent] eq "NULL"} {
      break
    }
    $head disconnect
    $head connect $parent
    estimate_parasitics -placement
    set moved [get_property [sta_pin $iterm] arrival_max_rise]
    if {abs($moved - $target_arrival) >= abs($arrival - $target_arrival)} {
      $head disconnect
      $head connect $attach
      estimate_parasitics -placement
      break
    }
    set arrival $moved
  }
  dict set macro_targets $key $target_arrival
}

foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name
  set pin [sta_pin [[$block findInst $inst_name] findITerm $pin_name]]
  utl::info FLW 947 [format "%s/%s clock arrival %.3f ns after clock net repair, target %.3f ns" $inst_name $pin_name \
    [get_property $pin arrival_max_rise] [dict get $macro_targets $inst_name/$pin_name]]
}
