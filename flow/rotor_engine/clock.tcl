# Rotor engine clock tree repair

source flow/lib/timing.tcl

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Hang the macros' clock pins on the built tree
source flow/rotor_engine/macro_clocks_attach.tcl
source flow/rotor_engine/gate_clocks.tcl

# Move registers off the tree's upper levels
# The tree builder left a register on a net that also drives eight clock buffers, and its clock
# pin saw 196 ps of slew at the typical corner against 150 ps. Each such register joins the
# nearest leaf that drives only registers.
set trunks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *clkbuf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {clkbuf|sdlclkp} $master]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {$buffers > 0 && [llength $registers]} {
    dict set trunks [$net getName] $registers
  }
}
set moved_registers 0
dict for {trunk registers} $trunks {
  foreach iterm $registers {
    lassign [box_centre [$iterm getBBox]] x y
    set best NULL
    set best_distance 1e18
    dict for {name entry} $::clock_leaves {
      lassign $entry net centre
      if {[dict exists $trunks $name] || [$net getITerms] eq ""} {
        continue
      }
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      $iterm disconnect
      $iterm connect $best
      incr moved_registers
    }
  }
}
estimate_parasitics -placement
utl::info FLW 952 "$moved_registers registers moved from upper tree levels to leaves"

# Delay the registers that are clocked well before the mean
source flow/rotor_engine/early_registers.tcl
delay_early_registers 0.3 4

# Free the SRAM pin drivers for hold repair
# Hold repair stops with RSZ-3009 when the only load of a net it wants to delay is a dont_touch
# buffer, so the drivers are released here and the layout check holds their distance.
unset_dont_touch [get_cells *sram_driver*]

# Hold the SRAM inputs to a wider hold margin
# The SRAM views are typical only, so sign-off times them with 10% derates at every corner, and
# an address pin missed hold by 0.05 ns at the typical corner, which the flow does not time.
# The extra uncertainty holds only in the flow and reaches no sign-off SDC.
set_clock_uncertainty -hold 0.2 [get_pins {u_*_ram*/u_sram/clk0 u_*_ram*/u_sram/clk1}]

# Repair setup and hold
repair_timing_helper

# Legalize and connect the repair
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_level_timing 4_cts
