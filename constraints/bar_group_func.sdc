# Bar group, functional mode

# Clock
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
# Every port is on the west edge, which faces the spine (530 um wide). At the slow corner a
# register gives about 0.5 ns clock-to-output and a buffered met2/met3 wire about 1 ns per mm.
#
#   port group              far end at the top                         top path   budget
#   coupling_*, step_start  coupling_interp beside the SRAM, and       up to 1.6  4.0 ns
#                           the sequencer fanout, within 0.6 mm
#   stator_*, factor_*      broadcast register stage in the spine,     up to 2.5  5.0 ns
#                           up to 2 mm to the farthest partition
#   rst_n                   reset_sync release flop, up to 2 mm        up to 2.5  5.0 ns
#   flux_*                  flux_sum adder stage beside the partition  up to 4.0  6.0 ns
#                           (0.5 mm of wire and a 34-bit adder)
#   scan_*                  test ports on the south edge               up to 3.0  6.0 ns
#
# The partition keeps the rest of the period, less 0.4 ns of uncertainty.

# Coupling stream and step start
set near_inputs [get_ports {step_start coupling_valid coupling_data[*]}]
set_input_delay {*}$clk_arrival -max 4.0 $near_inputs
set_input_delay {*}$clk_arrival -min 0.0 $near_inputs

# Stator broadcast and factor bus
set spine_inputs [get_ports {stator_valid stator_current[*] factor_valid factor_addr[*] factor_data[*]}]
set_input_delay {*}$clk_arrival -max 5.0 $spine_inputs
set_input_delay {*}$clk_arrival -min 0.0 $spine_inputs

# Synchronized reset
# The top releases rst_n from its reset_sync on clk, so recovery and removal are timed like data.
set_input_delay {*}$clk_arrival -max 5.0 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports rst_n]

# Flux words
set flux_outputs [get_ports {flux_valid flux_data[*]}]
set_output_delay {*}$clk_arrival -max 6.0 $flux_outputs
set_output_delay {*}$clk_arrival -min 0.0 $flux_outputs

# Test ports
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_arrival -max 6.0 $test_inputs
set_input_delay {*}$clk_arrival -min 0.0 $test_inputs
set_output_delay {*}$clk_arrival -max 6.0 $test_outputs
set_output_delay {*}$clk_arrival -min 0.0 $test_outputs
