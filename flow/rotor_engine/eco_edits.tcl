# Top's third repair round: edits ahead of the resizer
#
# Each edit answers one class that the second round left, read on the kit's extraction of the
# second round's result (runs/12_release.rst):
# 1. Slew: weak cells such as u_flux_sum0/_643_ (sky130_fd_sc_hd__a2111oi_0, 2.42 ns at the slow
#    corner into 19 fF) that repair_design counts but neither resizes nor buffers. Each driver whose
#    net is over the slew target takes the smallest larger size of its own family that meets it.
# 2. Hold at the partitions' inputs: flat timing read -0.006 ns at the fast corner on
#    u_bar_group0/coupling_data[11], where the top, which times the partition through its view,
#    read +0.051 ns. Every partition input whose hold slack at the top is under the flow's margin
#    plus that 0.057 ns difference gets a delay cell, if its setup slack can carry it.
# 3. SRAM clock pins: a pin that arrives ahead of the middle of its capture registers' arrivals
#    by more than the balance target allows gets a clock buffer in front of it.
# 4. Clock slew: clkbuf_5_9__f_net24901_regs, a clkbuf_16, drove 30 leaf buffers at 0.776 ns at
#    the slow corner. A clock net over the target whose driver is already a clkbuf_16 is split:
#    a second clkbuf_16 on the same input takes the half of the loads on its side.
# 5. Slew at the largest size: stator_current[43]$_DFF_P_ (sdfxtp_4) drove a net to a partition
#    input at 0.831 ns, which repair_design left and the reroute's antenna diodes kept over 0.75 ns
#    at sign-off. A driver that edit 1 leaves more than 0.05 ns over its target gets a buf_8 beside
#    it that takes all its loads, and so does each partition output over the target
#    (u_bar_group3/flux_data[38] read 0.786 ns at sign-off once the round had added a diode).
# 6. Register clock slew: u_coupling_ram1/engine_read_data[0]$_DFF_P_ sat 430 um from its leaf
#    buffer, whose net then reached 0.353 ns at the slow corner and 233 ps at the typical one
#    (limit 150 ps). Each register clock pin over the target moves to the nearest leaf net whose
#    buffer is at most 150 um away and clocks within 0.15 ns of its own, with the diodes beside it,
#    or else gets a clkbuf_4 of its own beside it.
# 7. Port register skew: the last flop of a scan chain, which drives its scan_out port, sat
#    0.516 ns after the mean clock arrival at the slow corner (limit 0.5 ns).
# The edits run in the order 1, 5, 2, 6, 7, 3, 4, so that edit 3 balances the SRAM clock pins
# against the capture registers as edits 6 and 7 leave them.
# ECO_EDIT_DRY_RUN=1 reports what would change and edits nothing.

set edit_block [ord::get_db_block]
set dry_run [expr {[info exists ::env(ECO_EDIT_DRY_RUN)] && $::env(ECO_EDIT_DRY_RUN) eq "1"}]
set slew_target 0.60
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 0.06}]
set sram_target 0.45

proc edit_pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc edit_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [edit_pin_slew $pin])}]
  }
  return $worst
}

proc edit_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {$value eq "" || $value eq "INF" || $value eq "-INF" ? "" : $value}]
}

proc edit_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# 1. Size weak drivers up
proc edit_sizes {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} $master -> family size]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}*] {
    set name [get_name $cell]
    if {[regexp "^${family}(\[0-9\]+)\$" $name -> other] && $other > $size && ![edit_dont_use $name]} {
      lappend sizes [list $other $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}]
}

# Nets of the clock network stay with the tree
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

set resized 0
set unresolved {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set drivers {}
  foreach inst [$edit_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK" || [dict exists $clock_nets [$net getName]]} {
          continue
        }
        set slew [edit_net_slew [get_nets [$net getName]]]
        if {$slew > $slew_target} {
          lappend drivers [list $inst [get_nets [$net getName]] $slew]
        }
      }
    }
  }
  utl::info FLW 970 "ECO edits pass $pass: [llength $drivers] drivers over $slew_target ns"
  foreach entry $drivers {
    lassign $entry inst net before
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    set chosen ""
    foreach candidate [edit_sizes $original] {
      if {$dry_run} {
        set chosen $candidate
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set chosen $candidate
      if {[edit_net_slew $net] <= $slew_target} {
        break
      }
    }
    if {$chosen eq ""} {
      lappend unresolved $name
      utl::info FLW 971 "ECO edits: $name ($original, [format %.3f $before] ns) has no larger size"
    } else {
      incr resized
      utl::info FLW 972 "ECO edits: $name $original -> $chosen, [format %.3f $before] -> [format %.3f [edit_net_slew $net]] ns"
    }
  }
  if {$dry_run} {
    break
  }
}
utl::info FLW 973 "ECO edits: $resized drivers resized, [llength $unresolved] left to repair_design"

# 5. Buffer the drivers that have no larger size
# Partition outputs have none either, so each over the target is buffered 5 um west of its pin,
# outside the partition, whose ports are all on its west edge.
set strong_target [expr {$slew_target + 0.05}]
set slew_buffers 0
set weak_outputs {}
foreach name $unresolved {
  set inst [$edit_block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend weak_outputs [list $iterm $strong_target [$inst getBBox] 0.0]
    }
  }
}
foreach inst [$edit_block getInsts] {
  if {[[$inst getMaster] getName] ne "bar_group"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ne "CLOCK"} {
      lappend weak_outputs [list $iterm $slew_target [$iterm getBBox] -5.0]
    }
  }
}
foreach entry $weak_outputs {
  lassign $entry iterm target box offset
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set net [get_nets [[$iterm getNet] getName]]
  set before [edit_net_slew $net]
  if {$before <= $target} {
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0 + $offset}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  incr slew_buffers
  utl::info FLW 984 "ECO edits: $name drives [llength $loads] loads at [format %.3f $before] ns: buf_8 at $x $y"
  if {!$dry_run} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads -location [list $x $y] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
  }
}
utl::info FLW 985 "ECO edits: $slew_buffers drivers buffered"

# 2. Delay the partitions' tight inputs
set delayed 0
foreach inst [$edit_block getInsts] {
  if {[[$inst getMaster] getName] ne "bar_group"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $hold eq "INF" || $hold >= $hold_target} {
      continue
    }
    set cell [expr {$setup > 3.0 ? "sky130_fd_sc_hd__dlygate4sd1_1" : "sky130_fd_sc_hd__buf_1"}]
    if {$setup < 1.0} {
      utl::info FLW 974 "ECO edits: [get_full_name $pin] hold [format %.3f $hold] ns left, setup only [format %.3f $setup] ns"
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {$driver ne ""} {
      set box [$driver getBBox]
      set x [expr {($x + ([$box xMin] + [$box xMax]) / 2000.0) / 2}]
      set y [expr {($y + ([$box yMin] + [$box yMax]) / 2000.0) / 2}]
    }
    utl::info FLW 975 "ECO edits: [get_full_name $pin] hold [format %.3f $hold] setup [format %.3f $setup] ns: $cell at $x $y"
    if {!$dry_run} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
        -buffer_name eco_hold_[incr delayed]
    } else {
      incr delayed
    }
  }
}
utl::info FLW 976 "ECO edits: $delayed partition inputs delayed"

# 6. Move far register clock pins to a nearer leaf
proc edit_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sink_slew_target 0.22
set leaf_reach 150000
set leaves {}
set sinks {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk] -cells] -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    set driver [$other getInst]
    if {[$other isOutputSignal] && ![dict exists $leaves $driver]
        && [string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
      dict set leaves $driver [list [$iterm getNet] {*}[edit_center $driver]]
    }
  }
  set slew [edit_pin_slew $pin]
  if {$slew > $sink_slew_target} {
    lappend sinks [list $pin $slew]
  }
}

set moved_sinks 0
set sink_buffers 0
foreach entry [lsort -real -decreasing -index 1 $sinks] {
  lassign $entry pin
  set slew [edit_pin_slew $pin]
  if {$slew <= $sink_slew_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set old_driver ""
  foreach other [$old_net getITerms] {
    if {[$other isOutputSignal]} {
      set old_driver $other
    }
  }
  if {$old_driver eq ""} {
    continue
  }
  set own_arrival [edit_arrival [get_pins "[[$old_driver getInst] getName]/[[$old_driver getMTerm] getName]"]]
  lassign [edit_center [$iterm getInst]] sink_x sink_y
  set best ""
  set best_distance $leaf_reach
  dict for {driver leaf} $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    if {$net eq $old_net || $distance >= $best_distance} {
      continue
    }
    set arrival [edit_arrival [get_pins "[$driver getName]/X"]]
    if {$arrival eq "" || $own_arrival eq "" || abs($arrival - $own_arrival) > 0.15
        || [edit_net_slew [get_nets [$net getName]]] > 0.15} {
      continue
    }
    set best [list $driver $net]
    set best_distance $distance
  }
  if {$best eq ""} {
    incr sink_buffers
    utl::info FLW 986 [format "ECO edits: %s at %.3f ns has no leaf within reach: clkbuf_4 beside it" \
      [get_full_name $pin] $slew]
    if {!$dry_run} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pin -location [list [expr {$sink_x / 1000.0}] [expr {$sink_y / 1000.0}]] \
        -buffer_name eco_sink_clock_$sink_buffers -net_name eco_sink_clock_net_$sink_buffers
    }
    continue
  }
  lassign $best driver net
  # Take the diodes beside the pin along, so that no wire is left to them
  set diodes {}
  foreach other [$old_net getITerms] {
    set other_inst [$other getInst]
    if {[string match sky130_fd_sc_hd__diode_* [[$other_inst getMaster] getName]]} {
      lassign [edit_center $other_inst] x y
      if {abs($x - $sink_x) + abs($y - $sink_y) < 10000} {
        lappend diodes $other
      }
    }
  }
  incr moved_sinks
  utl::info FLW 987 [format "ECO edits: %s at %.3f ns moves from %s to %s, %.1f um away, with %d diodes" \
    [get_full_name $pin] $slew [$old_net getName] [$net getName] [expr {$best_distance / 1000.0}] [llength $diodes]]
  if {!$dry_run} {
    foreach moved [list $iterm {*}$diodes] {
      $moved disconnect
      $moved connect $net
    }
  }
}
utl::info FLW 988 "ECO edits: $moved_sinks register clock pins moved, $sink_buffers buffered"

# 7. Bring late port registers back to the mean
# Sign-off holds every register on a port path within 0.5 ns of the mean clock arrival. The
# last flop of chain 8 (u_mech_model/rotor_flux_alpha[0], which drives scan_out[8]) and
# angle_write read 0.516 and 0.519 ns after it once the partitions' outputs had their diodes.
# Each register at a port of clk, held to 0.42 ns here since the round's arrivals carry the 5%
# late derate, moves to the leaf net within 300 um whose buffer brings it nearest the mean,
# with the diodes beside it. The test controls are left out, as functional sign-off holds them.
set port_target 0.42
set port_reach 300000
set register_cells [all_registers -clock [get_clocks clk] -cells]
set arrivals {}
foreach pin [get_pins -of_objects $register_cells -filter "is_clock==1"] {
  set value [edit_arrival $pin]
  if {$value ne ""} {
    lappend arrivals $value
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set clock_outputs [get_ports {dac_valid dac_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set clock_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set port_cells [concat [get_fanin -to $clock_outputs -startpoints_only -only_cells] \
  [get_fanout -from $clock_inputs -endpoints_only -only_cells]]
set register_names {}
foreach cell $register_cells {
  dict set register_names [get_full_name $cell] 1
}

set moved_ports 0
set port_names {}
foreach cell $port_cells {
  set name [get_full_name $cell]
  if {![dict exists $register_names $name] || [dict exists $port_names $name]
      || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  dict set port_names $name 1
  set pin [get_pins -of_objects $cell -filter "is_clock==1"]
  set own [edit_arrival $pin]
  if {$own eq "" || abs($own - $mean) <= $port_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set old_driver ""
  foreach other [$old_net getITerms] {
    if {[$other isOutputSignal]} {
      set old_driver $other
    }
  }
  if {$old_driver eq ""} {
    continue
  }
  set wire_delay [expr {$own - [edit_arrival [get_pins "[[$old_driver getInst] getName]/[[$old_driver getMTerm] getName]"]]}]
  lassign [edit_center [$iterm getInst]] sink_x sink_y
  set best ""
  set best_offset [expr {abs($own - $mean)}]
  dict for {driver leaf} $leaves {
    lassign $leaf net x y
    if {$net eq $old_net || abs($x - $sink_x) + abs($y - $sink_y) >= $port_reach
        || [edit_net_slew [get_nets [$net getName]]] > 0.15} {
      continue
    }
    set arrival [edit_arrival [get_pins "[$driver getName]/X"]]
    if {$arrival eq ""} {
      continue
    }
    set offset [expr {abs($arrival + $wire_delay - $mean)}]
    if {$offset < $best_offset} {
      set best [list $driver $net $offset]
      set best_offset $offset
    }
  }
  if {$best eq "" || $best_offset > $port_target - 0.1} {
    utl::info FLW 992 [format "ECO edits: port register %s at %+.3f ns from the mean has no leaf within reach" \
      $name [expr {$own - $mean}]]
    continue
  }
  lassign $best driver net offset
  set diodes {}
  foreach other [$old_net getITerms] {
    set other_inst [$other getInst]
    if {[string match sky130_fd_sc_hd__diode_* [[$other_inst getMaster] getName]]} {
      lassign [edit_center $other_inst] x y
      if {abs($x - $sink_x) + abs($y - $sink_y) < 10000} {
        lappend diodes $other
      }
    }
  }
  incr moved_ports
  utl::info FLW 993 [format "ECO edits: port register %s at %+.3f ns from the mean moves from %s to %s, %+.3f ns, with %d diodes" \
    $name [expr {$own - $mean}] [$old_net getName] [$net getName] [expr {$offset}] [llength $diodes]]
  if {!$dry_run} {
    foreach moved [list $iterm {*}$diodes] {
      $moved disconnect
      $moved connect $net
    }
  }
}
utl::info FLW 994 [format "ECO edits: mean clock arrival %.3f ns, %d port registers moved" $mean $moved_ports]

# 3. Delay early SRAM clock pins
proc edit_capture_registers {pins} {
  set registers {}
  set frontier [lmap pin $pins {get_nets -quiet -of_objects $pin}]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set ref [get_property $cell ref_name]
        if {[regexp {^sky130_fd_sc_hd__s?e?df} $ref]} {
          lappend registers [get_pins -of_objects $cell -filter "is_clock==1"]
        } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} $ref]} {
          lappend next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        }
      }
    }
    set frontier $next
  }
  return $registers
}

set sram_buffers 0
foreach inst [$edit_block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach port {0 1} {
    set clock [get_pins -quiet "[$inst getName]/clk$port"]
    set outputs [get_pins -quiet "[$inst getName]/dout${port}*"]
    if {$clock eq "" || $outputs eq ""} {
      continue
    }
    set arrivals {}
    foreach register [edit_capture_registers $outputs] {
      set value [edit_arrival $register]
      if {$value ne ""} {
        lappend arrivals $value
      }
    }
    set at [edit_arrival $clock]
    if {$at eq "" || ![llength $arrivals]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set middle [expr {($low + $high) / 2}]
    set worst [expr {max(abs($at - $low), abs($high - $at))}]
    set note "[get_full_name $clock] at [format %.3f $at] ns, registers [format %.3f $low] to [format %.3f $high] ns"
    if {$worst <= $sram_target} {
      utl::info FLW 977 "ECO edits: $note, within $sram_target ns"
      continue
    }
    if {$at >= $middle} {
      utl::info FLW 978 "ECO edits: $note, late: no buffer can help"
      continue
    }
    utl::info FLW 979 "ECO edits: $note, early by [format %.3f [expr {$middle - $at}]] ns: clock buffers"
    # Each clkbuf_2 adds about 0.1 ns at the slow corner; add them one at a time until the pin
    # reaches the middle less half a step.
    set iterm [$inst findITerm clk$port]
    set steps 0
    while {!$dry_run && $at < $middle - 0.05 && $steps < 8} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $clock \
        -location [list $x $y] -buffer_name eco_sram_clock_[incr sram_buffers]
      set at [edit_arrival $clock]
      incr steps
    }
    if {!$dry_run} {
      utl::info FLW 980 "ECO edits: [get_full_name $clock] now at [format %.3f $at] ns after $steps buffers"
    }
  }
}

# 4. Split clock nets that the largest clock buffer cannot drive
proc edit_load_arrivals {loads} {
  set arrivals {}
  foreach load $loads {
    set iterm [lindex $load 0]
    set value [edit_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  return [expr {[llength $arrivals] ? [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]] : {0 0}}]
}

set clock_slew_target 0.70
set clock_splits 0
foreach inst [$edit_block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
    continue
  }
  set output [$inst findITerm X]
  set input [$inst findITerm A]
  set net [$output getNet]
  if {$net eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] < 8 || [llength [$net getBTerms]]} {
    continue
  }
  set sta_net [get_nets [$net getName]]
  set before [edit_net_slew $sta_net]
  if {$before <= $clock_slew_target} {
    continue
  }
  # Split along the wider spread of the loads
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set moved [lrange $sorted $half end]
  set arrivals_before [edit_load_arrivals $loads]
  if {$dry_run} {
    utl::info FLW 981 "ECO edits: [$inst getName] drives [llength $loads] loads at [format %.3f $before] ns; [llength $moved] would move"
    continue
  }
  incr clock_splits
  set clone [odb::dbInst_create $edit_block [$inst getMaster] eco_clock_split_$clock_splits]
  set clone_net [odb::dbNet_create $edit_block eco_clock_split_net_$clock_splits]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [$input getNet]
  [$clone findITerm X] connect $clone_net
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $clone_net
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  set after [expr {max([edit_net_slew $sta_net], [edit_net_slew [get_nets [$clone_net getName]]])}]
  set arrivals_after [edit_load_arrivals $loads]
  utl::info FLW 982 [format "ECO edits: %s split, %d of %d loads to %s, slew %.3f -> %.3f ns, load arrivals %.3f..%.3f -> %.3f..%.3f ns" \
    [$inst getName] [llength $moved] [llength $loads] [$clone getName] $before $after \
    {*}$arrivals_before {*}$arrivals_after]
}
utl::info FLW 983 "ECO edits: $clock_splits clock nets split"
