# Rotor engine clock tree repair

source flow/lib/timing.tcl

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Hang the macros' clock pins on the built tree
source flow/rotor_engine/macro_clocks_attach.tcl
source flow/rotor_engine/gate_clocks.tcl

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
