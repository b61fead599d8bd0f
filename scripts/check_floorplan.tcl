# Floorplan and scan targets

# Read the design
set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "Checking $level in $::env(CHECK_ODB)"
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Applying test case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Record each result as it is found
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

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Which edge a box touches
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# Read the flow's settings
set settings {}
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel

# Routing layers
set top_layer [expr {$level eq "bar_group" ? "met4" : "met5"}]
judge routing_layers [expr {[dict get $settings MIN_ROUTING_LAYER] eq "met1" && [dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], target met1 to $top_layer"

# Sort the instances
set core [$block getCoreArea]
set cell_area 0.0
set macros {}
set cells {}
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {__s(e?df|dff)} [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[regexp {__(e?df|dl[xr]|dlrt)} [$master getName]]} {
    lappend plain_flops $inst
  }
}

# Follow a net back through buffers to the port that drives it
# The release build's top reached its scan enables through up to 21 buffers, so the search
# follows up to 64, as the chain check does.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf|bufbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Scan flops
# Every flop must be a muxed-D scan flop whose scan enable comes from the scan_en port.
set loose 0
foreach inst $scan_flops {
  if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    incr loose
  }
}
judge scan_flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0 && $loose == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops, $loose scan enables off scan_en"

# Pin sides and layers
set expected_sides {}
if {$level eq "bar_group"} {
  set expected_sides {* west}
  set signal_layer met3
} else {
  set expected_sides {host_* north dac_* east clk south rst_n south gate_in* south scan_* south}
  set signal_layer ""
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern side} $expected_sides {
    if {[string match $pattern $name]} {
      if {[edge_of $box] ne $side || ($signal_layer ne "" && $layer ne $signal_layer)} {
        lappend misplaced "$name ([edge_of $box], $layer)"
      }
      break
    }
  }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 9]" : "every port on its edge"}]

# Supply pins
set supply_layer [expr {$level eq "bar_group" ? "met4" : "met5"}]
set wrong {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend wrong "$name missing"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        lappend wrong "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
judge supply_pins [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [lsort -unique $wrong] : "VDD and VSS on $supply_layer"}]

# Utilization
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$level eq "bar_group"} {
  set aspect [expr {double([$core dx]) / [$core dy]}]
  judge outline [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "core %.2f x %.2f um, aspect %.2f" [microns [$core dx]] [microns [$core dy]] $aspect]
  # Judge the starting utilization on a placed database only
  # Taps, repair, the tree and antenna diodes add to the area later, so a final database reports it.
  if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)} {
    puts [format "INFO utilization: %.1f%% of the core in the final database, starting target 50%%" $utilization]
  } else {
    judge utilization [expr {$utilization >= 45.0 && $utilization <= 55.0}] [format "%.1f%% of the core, target 50%%" $utilization]
  }
} else {
  puts [format "INFO utilization: %.1f%% of the core outside the macros" $utilization]
}

# Macro orientation
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ne "R0"} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
judge macro_orientation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? $turned : "[llength $macros] macros, all R0"}]

if {$level eq "rotor_engine"} {
  # Sort the macros by kind
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "bar_group" && [regexp {u_bar_group([0-9])} $name -> quadrant]} {
      set partition($quadrant) [$inst getBBox]
    } elseif {[string match sky130_sram_2kbyte* $master] && [regexp {u_coupling_ram([0-9])} $name -> quadrant]} {
      set coupling($quadrant) [$inst getBBox]
    } elseif {[string match sky130_sram_1kbyte* $master]} {
      lappend tables [$inst getBBox]
    } elseif {$master eq "gate_capture"} {
      set capture [$inst getBBox]
      set capture_master [$inst getMaster]
    }
  }

  # Partition column, north to south, at the east edge of the core
  set faults {}
  for {set q 0} {$q < 4} {incr q} {
    if {[$partition($q) xMax] != [$core xMax]} {
      lappend faults "u_bar_group$q off the east edge"
    }
    if {$q > 0} {
      set channel [microns [expr {[$partition([expr {$q - 1}]) yMin] - [$partition($q) yMax]}]]
      if {$channel < 0 || $channel > 25.0} {
        lappend faults "channel above u_bar_group$q is $channel um"
      }
      set occupants 0
      foreach inst $cells {
        set box [$inst getBBox]
        if {[$box xMax] > [$partition($q) xMin] && [$box yMin] >= [$partition($q) yMax]
            && [$box yMax] <= [$partition([expr {$q - 1}]) yMin]} {
          incr occupants
        }
      }
      if {$occupants > 0} {
        lappend faults "$occupants cells in the channel above u_bar_group$q"
      }
    }
    set level_gap [expr {abs(([$coupling($q) yMin] + [$coupling($q) yMax]) - ([$partition($q) yMin] + [$partition($q) yMax])) / 2}]
    if {[microns $level_gap] > 30.0} {
      lappend faults "u_coupling_ram$q is not level with u_bar_group$q"
    }
    if {[microns [expr {[$coupling($q) xMin] - [$core xMin]}]] < 30.0} {
      lappend faults "no 30 um driver strip west of u_coupling_ram$q"
    }
  }
  set spine [microns [expr {[$partition(0) xMin] - [$coupling(0) xMax]}]]
  if {$spine < 510.0 || $spine > 550.0} {
    lappend faults "spine $spine um wide"
  }
  judge columns [expr {[llength $faults] == 0}] [expr {[llength $faults] ? $faults : "partitions stacked east with empty channels, SRAMs level with them, spine $spine um"}]

  # Gate capture and its halo
  set halo [ord::microns_to_dbu 40.0]
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMin] < [$capture xMax] + $halo && [$box yMin] < [$capture yMax] + $halo} {
      incr intruders
    }
  }
  set corner_ok [expr {[$capture xMin] == [$core xMin] && [$capture yMin] == [$core yMin]}]
  judge macro_halo [expr {$corner_ok && $intruders == 0}] "gate_capture at the southwest corner: $corner_ok, $intruders cells within its 40 um halo"

  # Keep-out over the macro
  # Scan the macro row by row: obstructions and its own pins together must cover every layer
  # below met5. Each shape grows by half a track pitch, so the clearance that the LEF leaves
  # around a pin, too narrow for a wire, does not count as an opening.
  set open_layers {}
  set width [$capture_master getWidth]
  set height [$capture_master getHeight]
  foreach layer {met1 met2 met3 met4} {
    set grow [expr {[[$tech findLayer $layer] getPitch] / 2}]
    set shapes {}
    foreach box [$capture_master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend shapes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
      }
    }
    foreach mterm [$capture_master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend shapes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
          }
        }
      }
    }
    set step [ord::microns_to_dbu 0.5]
    for {set y [expr {$step / 2}]} {$y < $height} {incr y $step} {
      set spans {}
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$y1 <= $y && $y < $y2} {
          lappend spans [list $x1 $x2]
        }
      }
      set reach 0
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {$x1 > $reach} {
          break
        }
        set reach [expr {max($reach, $x2)}]
      }
      if {$reach < $width} {
        lappend open_layers $layer
        break
      }
    }
  }
  judge macro_keepout [expr {[llength $open_layers] == 0}] \
    [expr {[llength $open_layers] ? "routing open over gate_capture on $open_layers" : "met1 to met4 blocked over gate_capture"}]

  # Table SRAMs in the south band with their routing gap
  set faults {}
  foreach box $tables {
    set gap [microns [expr {[$box yMin] - [$core yMin]}]]
    if {$gap < 20.0} {
      lappend faults "table SRAM with a $gap um gap on its south side"
    }
  }
  judge south_band [expr {[llength $tables] == 2 && [llength $faults] == 0}] \
    [expr {[llength $faults] ? $faults : "[llength $tables] table SRAMs, each 20 um or more above the core edge"}]

  # Analog supply pair
  set faults {}
  foreach name {VDDA VSSA} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "$name missing"
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [edge_of [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] ne "south"} {
      lappend faults "$name has no pin on the south edge"
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "gate_capture"} {
        lappend faults "$name reaches [[$iterm getInst] getName]"
      }
    }
  }
  judge analog_supply [expr {[llength $faults] == 0}] [expr {[llength $faults] ? $faults : "VDDA and VSSA reach only gate_capture and their own south pins"}]
}

# Verdict
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures targets missed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
