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

# Join each macro clock pin through a buffer beside it
# An SRAM or gate_capture pin is fed from the parent of the nearest leaf, so that it is clocked
# with its interface registers. A partition's pin climbs from the nearest leaf until it is early
# by the partition's own insertion delay.
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [nearest_leaf $iterm]
  if {[[$inst getMaster] getName] eq "bar_group"} {
    $iterm connect $net
    estimate_parasitics -placement
    while {[get_property [sta_pin $iterm] arrival_max_rise] > $target && [set driver [net_driver $net]] ne "NULL"} {
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[net_driver $parent] eq "NULL"} {
        break
      }
      set net $parent
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
    }
  } else {
    set net [[[[net_driver $net] getInst] findITerm A] getNet]
    $iterm connect $net
    estimate_parasitics -placement
  }
  lassign [beside_pin $inst $iterm] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list [sta_pin $iterm]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_clock_buffer
  estimate_parasitics -placement
  utl::info FLW 946 [format "%s/%s from %s, clock arrival %.3f ns" $inst_name $pin_name [$net getName] \
    [get_property [sta_pin $iterm] arrival_max_rise]]
}
global_connect

# Buffer the long new clock wires
# By default the repair allowed 3,160 um of wire, and the partitions' pins, fed from near the
# clock port 2.9 mm away, saw 1.8 ns of slew at the slow corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 600
estimate_parasitics -placement
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name
  set pin [sta_pin [[$block findInst $inst_name] findITerm $pin_name]]
  utl::info FLW 947 [format "%s/%s clock arrival %.3f ns after clock net repair" $inst_name $pin_name \
    [get_property $pin arrival_max_rise]]
}
