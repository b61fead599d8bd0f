# Bar group, scan shift mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test mode
# Scan mode passes the raw top reset to rst_n, and scan_en stays free so that shift and capture are timed together.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_transition 0.75 [current_design]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# Port budgets from the top floorplan
# The tester gives every top port 16 ns in this mode. Chains enter and leave at the south edge,
# up to 2.5 mm of wire (about 2.5 ns) from the partition, so their ports get 19 ns. Every other
# port is driven or taken by a top register, and 16 ns covers it.

# Data ports
set data_inputs [get_ports {step_start coupling_valid coupling_data[*] stator_valid stator_current[*] factor_valid factor_addr[*] factor_data[*]}]
set data_outputs [get_ports {flux_valid flux_data[*]}]
set_input_delay {*}$clk_arrival -max 16.0 $data_inputs
set_input_delay {*}$clk_arrival -min 0.0 $data_inputs
set_output_delay {*}$clk_arrival -max 16.0 $data_outputs
set_output_delay {*}$clk_arrival -min 0.0 $data_outputs

# Test ports
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_arrival -max 19.0 $test_inputs
set_input_delay {*}$clk_arrival -min 0.0 $test_inputs
set_output_delay {*}$clk_arrival -max 19.0 $test_outputs
set_output_delay {*}$clk_arrival -min 0.0 $test_outputs

# Raw reset
# In scan mode rst_n is the top's reset port, passed through without a synchronizer.
# Bound it to 13.333 ns from the port and drop the hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
