# Rotor engine placement repair

source flow/lib/timing.tcl

# Keep the platform's excluded cells out of the repair
# The hook's own repair_design otherwise took sky130_fd_sc_hd__probe_p_8, whose output pin
# lies on met5, as a buffer, and global route stopped with GRT-0029.
set_dont_use $::env(DONT_USE_CELLS)

# Buffer long nets before routing
# Run 25 left 96 slow-corner slew misses on nets that antenna repair loaded with diodes after
# both repair rounds. A net cut into pieces of at most 400 um needs fewer diodes, as in the
# partition, where the same cut took the misses from 38 to 5. The cut runs before the SRAM pin
# drivers are placed, because after them it stopped with RSZ-3006 on a net of
# u_saturation_ram, whose driver is dont_touch.
estimate_parasitics -placement
repair_design -max_wire_length 400 -slew_margin 30 -cap_margin 10
source flow/rotor_engine/sram_drivers.tcl

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize and connect the repair
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the slow corner
report_level_timing 3_place
