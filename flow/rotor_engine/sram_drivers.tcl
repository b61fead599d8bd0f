# SRAM pin drivers

# Drive each address and mask pin from beside the macro
# The macro's Liberty wants 0.04 ns at these pins, and a net that starts 0.5 mm away in the
# spine is far slower. A buffer placed just outside the pin keeps the last wire short, and
# dont_touch keeps repair from taking it out again.
set block [ord::get_db_block]
set inserted 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^(addr0|addr1|wmask0)\[} $pin] || $net eq "NULL"} {
      continue
    }

    # Find the pin's edge and the driver's distance
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    set distance 0.0
    if {$driver ne "NULL"} {
      set driver_box [[$driver getInst] getBBox]
      set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
      set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      if {$distance <= 20.0} {
        continue
      }
    }

    # Find the spot 3 um outside the edge that holds the pin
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

    # Move a distant tie cell there, or buffer the pin there
    if {$driver ne "NULL" && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] setLocation $x $y
      [$driver getInst] setPlacementStatus PLACED
      incr moved
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list [$inst getName]/$pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_driver
    incr inserted
  }
}

# Buffer each data output beside the macro when its loads lie far from it
# The dout pins allow 27.56 fF, and a capture register 100 um away with the read-back branch
# came to 30.2 fF, so a net whose farthest load is over 60 um away gets a buffer. It is kept for good, so that repair never takes it out again.
set outputs 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^dout[01]\[} $pin] || $net eq "NULL"} {
      continue
    }

    # Find the farthest load
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance 0.0
    foreach other [$net getITerms] {
      if {$other eq $iterm || ![$other isInputSignal]} {
        continue
      }
      set load_box [[$other getInst] getBBox]
      set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
      set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
      set distance [expr {max($distance, [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]])}]
    }
    if {$distance <= 60.0} {
      continue
    }

    # Place the buffer 3 um outside the pin's edge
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
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_output
    incr outputs
  }
}

global_connect
set_dont_touch [get_cells *sram_driver*]
set_dont_touch [get_cells -quiet *sram_output*]
utl::info FLW 941 "SRAM pin drivers: $inserted buffers placed and $moved tie cells moved beside the address and mask pins, $outputs beside data outputs"
