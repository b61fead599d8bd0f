# Layout targets of the top

# Read the design
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "Checking the layout of [$block getName] in $::env(CHECK_ODB)"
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

# Sort the macros by kind
set macros {}
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  if {[$master getName] eq "bar_group"} {
    lappend partitions $inst
  } elseif {[string match sky130_sram_* [$master getName]]} {
    lappend srams $inst
  }
}
puts "Found [llength $macros] macros: [llength $partitions] partitions, [llength $srams] SRAMs"

# Partition channels
# Walk the column from north to south and measure the gap to the next partition.
set column {}
foreach inst $partitions {
  lappend column [list [[$inst getBBox] yMax] $inst]
}
set column [lsort -integer -decreasing -index 0 $column]
set channels {}
set faults {}
for {set i 1} {$i < [llength $column]} {incr i} {
  set upper [lindex $column [expr {$i - 1}] 1]
  set lower [lindex $column $i 1]
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  set gap [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  lappend channels [format %.2f $gap]
  if {[$upper_box xMax] <= [$lower_box xMin] || [$lower_box xMax] <= [$upper_box xMin]} {
    lappend faults "[$lower getName] is not below [$upper getName]"
  } elseif {$gap <= 0.0 || $gap > 25.0} {
    lappend faults [format "%.2f um between %s and %s" $gap [$upper getName] [$lower getName]]
  }
}
judge channels [expr {[llength $partitions] == 4 && [llength $faults] == 0}] \
  [expr {[llength $faults] ? $faults : "[llength $partitions] partitions, channels $channels um, limit 25 um"}]

# Routing over the macros
# No top-level shape below met5 may enter gate_capture's outline. Over an SRAM or a partition,
# a shape below met5 may not enter an area that the macro's view obstructs on that layer. A shape
# that lands on a pin of that macro on its own net and layer is pin access, and is allowed
# everywhere. The pins grow by half the layer's minimum width, because a via enclosure can
# overhang a narrow pin.
set met5_level [[$tech findLayer met5] getRoutingLevel]

foreach layer [$tech getLayers] {
  set under_met5($layer) [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $met5_level}]
}

proc below_met5 {layer} {
  global under_met5
  return [expr {$layer ne "NULL" && $under_met5($layer)}]
}

# Collect each macro's obstructions by layer, in the top's coordinates
proc place_rect {inst x1 y1 x2 y2} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
    MX { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
    MY { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
    R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
    default { utl::error FLW 990 "[$inst getName] has orientation [$inst getOrient], which the check does not read" }
  }
}
foreach inst $macros {
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {![below_met5 $layer]} {
      continue
    }
    lappend obstructed($inst,[$layer getName]) [place_rect $inst [$obstruction xMin] [$obstruction yMin] \
      [$obstruction xMax] [$obstruction yMax]]
  }
}

# Collect each macro's pin shapes by net and layer
foreach inst $macros {
  set box [$inst getBBox]
  set macro_outline($inst) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach entry [$iterm getGeometries] {
      lassign $entry layer rect
      if {![below_met5 $layer]} {
        continue
      }
      set grow [expr {[$layer getWidth] / 2}]
      lappend landing($inst,[$net getName],[$layer getName]) \
        [list [expr {[$rect xMin] - $grow}] [expr {[$rect yMin] - $grow}] [expr {[$rect xMax] + $grow}] [expr {[$rect yMax] + $grow}]]
    }
  }
}

# Subtract rectangles from a list of rectangles
proc subtract {pieces cutters} {
  foreach cutter $cutters {
    lassign $cutter cx1 cy1 cx2 cy2
    set left {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        lappend left $piece
        continue
      }
      if {$y1 < $cy1} {
        lappend left [list $x1 $y1 $x2 $cy1]
      }
      if {$cy2 < $y2} {
        lappend left [list $x1 $cy2 $x2 $y2]
      }
      set low [expr {max($y1, $cy1)}]
      set high [expr {min($y2, $cy2)}]
      if {$x1 < $cx1} {
        lappend left [list $x1 $low $cx1 $high]
      }
      if {$cx2 < $x2} {
        lappend left [list $cx2 $low $x2 $high]
      }
    }
    set pieces $left
  }
  return $pieces
}

# Judge one shape against every macro outline
# The part of a shape inside an outline, less its own pin landings, is pin access when nothing
# is left. What is left is a crossing where the macro is gate_capture or where it meets the
# view's obstruction on that layer, and open routing otherwise.
set crossings 0
set crossed {}
set examples {}
set access 0
set open_shapes 0
proc overlaps {pieces rects} {
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    foreach rect $rects {
      lassign $rect rx1 ry1 rx2 ry2
      if {$x1 < $rx2 && $rx1 < $x2 && $y1 < $ry2 && $ry1 < $y2} {
        return 1
      }
    }
  }
  return 0
}
proc test_shape {net layer x1 y1 x2 y2 kind} {
  global macros macro_outline landing obstructed crossings crossed examples access open_shapes
  if {![below_met5 $layer]} {
    return
  }
  foreach inst $macros {
    lassign $macro_outline($inst) mx1 my1 mx2 my2
    if {$x1 >= $mx2 || $x2 <= $mx1 || $y1 >= $my2 || $y2 <= $my1} {
      continue
    }
    set ox1 [expr {max($x1, $mx1)}]
    set oy1 [expr {max($y1, $my1)}]
    set ox2 [expr {min($x2, $mx2)}]
    set oy2 [expr {min($y2, $my2)}]
    set key $inst,[$net getName],[$layer getName]
    set pins [expr {[info exists landing($key)] ? $landing($key) : {}}]
    set left [subtract [list [list $ox1 $oy1 $ox2 $oy2]] $pins]
    if {[llength $left] == 0} {
      incr access
      continue
    }
    set layer_key $inst,[$layer getName]
    set blocked [expr {[info exists obstructed($layer_key)] ? $obstructed($layer_key) : {}}]
    if {[[$inst getMaster] getName] ne "gate_capture" && ![overlaps $left $blocked]} {
      incr open_shapes
      continue
    }
    incr crossings
    dict incr crossed [$inst getName]
    if {[llength $examples] < 3} {
      lappend examples [format "%s %s %s over %s at (%.2f %.2f)" $kind [$net getName] [$layer getName] \
        [$inst getName] [microns $ox1] [microns $oy1]]
    }
  }
}

# Judge a via on each of its metal layers
proc test_via {net via x1 y1} {
  set origin [$via getBBox]
  foreach box [$via getBoxes] {
    set dx [expr {$x1 - [$origin xMin]}]
    set dy [expr {$y1 - [$origin yMin]}]
    test_shape $net [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] via
  }
}

# Read the signal wires
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      incr shapes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        test_via $net $via [$shape xMin] [$shape yMin]
      } else {
        test_shape $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire
      }
    }
  }
}

# Read the special wires
set special 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr special
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        test_via $net $via [$box xMin] [$box yMin]
      } else {
        test_shape $net [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] strap
      }
    }
  }
}
puts "Read $shapes signal shapes and $special special shapes"
judge macro_routing [expr {$crossings == 0 && [llength $macros] > 0}] \
  [expr {$crossings ? "$crossings shapes below met5 cross an obstructed area or gate_capture ($crossed), first $examples; $access pin access shapes, $open_shapes on open layers" : "no shape below met5 crosses an obstructed area of [llength $macros] macros or gate_capture; $access pin access shapes, $open_shapes on open layers"}]

# Drivers of the SRAM address and mask pins
# The distance runs from the driver's output pin to the SRAM pin, along both axes, as a wire would.
set far {}
set worst 0.0
set worst_pin ""
set count 0
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|addr1|wmask0)\[} $pin]} {
      continue
    }
    incr count
    set name "[$inst getName]/$pin"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend far "$name unconnected"
      continue
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      lappend far "$name has no driving cell"
      continue
    }
    lassign [$iterm getAvgXY] found x1 y1
    lassign [$driver getAvgXY] found x2 y2
    set distance [microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
    if {$distance > $worst} {
      set worst $distance
      set worst_pin "$name from [[$driver getInst] getName]"
    }
    if {$distance > 30.0} {
      lappend far [format "%s %.1f um" $name $distance]
    }
  }
}
set detail [format "%d pins of %d SRAMs, worst %.1f um (%s), limit 30 um" $count [llength $srams] $worst $worst_pin]
if {[llength $far]} {
  append detail ", [llength $far] beyond: [lrange $far 0 4]"
}
judge sram_drivers [expr {[llength $srams] == 6 && [llength $far] == 0}] $detail

# Read capture registers of the SRAMs, reported and not judged
# Read data is followed through buffers to the registers that capture it, and each port gives the
# farthest register, measured from the dout pin along both axes.
proc capture_registers {iterm} {
  set registers {}
  set frontier [list [$iterm getNet]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set cell [[[$sink getInst] getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__s?e?df} $cell]} {
          lappend registers $sink
        } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} $cell]} {
          foreach output [[$sink getInst] getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $registers
}

foreach inst $srams {
  foreach port {0 1} {
    set worst 0.0
    set pins 0
    set captured 0
    foreach iterm [$inst getITerms] {
      if {![string match "dout$port\\\[*" [[$iterm getMTerm] getName]]} {
        continue
      }
      incr pins
      lassign [$iterm getAvgXY] found x1 y1
      foreach register [capture_registers $iterm] {
        incr captured
        lassign [$register getAvgXY] found x2 y2
        set worst [expr {max($worst, [microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]])}]
      }
    }
    puts [format "Read capture of %s port %d: %d of %d pins reach a register, farthest %.1f um" \
      [$inst getName] $port $captured $pins $worst]
  }
}

# Verdict
if {$failures > 0} {
  puts "LAYOUT CHECK FAIL: $failures targets missed"
  exit 1
}
puts "LAYOUT CHECK PASS"
