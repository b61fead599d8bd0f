# Bar group placement repair

source flow/lib/timing.tcl

# Keep the platform's excluded cells out of the repair
# The hook's own repair_design otherwise took sky130_fd_sc_hd__probe_p_8, whose output pin
# lies on met5, as a buffer, and global route stopped with GRT-0029.
set_dont_use $::env(DONT_USE_CELLS)

# Buffer long nets before routing
# Run 18's antenna repair put 605 diodes on 229 nets, and the diodes' load then broke the slew
# limit. A net cut into pieces of at most 400 um needs fewer of them.
estimate_parasitics -placement
repair_design -max_wire_length 400 -slew_margin 30 -cap_margin 10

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
