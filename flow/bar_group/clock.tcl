# Bar group clock tree repair

source flow/lib/timing.tcl

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Legalize and connect the repair
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_level_timing 4_cts
