# Rotor engine, functional mode

# Clocks
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name host_clk -period 16.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10% instead of 5%, and their setup and
# hold times grow by 10%.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Design rules
# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell meets at the slow corner.
# Those pins are held to this design limit instead.
set_max_transition 0.75 [current_design]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set host_arrival [at_mean_arrival host_clk]

# Host link, north edge
set host_inputs [get_ports {host_in_valid host_in_data[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*]}]
set_input_delay {*}$host_arrival -max 7.2 $host_inputs
set_input_delay {*}$host_arrival -min 0.0 $host_inputs
set_output_delay {*}$host_arrival -max 7.2 $host_outputs
set_output_delay {*}$host_arrival -min 0.0 $host_outputs

# DAC word, east edge
set dac_outputs [get_ports {dac_valid dac_data[*]}]
set_output_delay {*}$clk_arrival -max 6.0 $dac_outputs
set_output_delay {*}$clk_arrival -min 0.0 $dac_outputs

# Test ports, south edge
# They carry nothing in this mode. Delays of 1 ns keep the chain ends and the scan enable timed
# without binding the functional repair, and the shift mode holds them to the tester's budgets.
set test_clk_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set test_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$clk_arrival -max 1.0 $test_clk_inputs
set_input_delay {*}$clk_arrival -min 0.0 $test_clk_inputs
set_output_delay {*}$clk_arrival -max 1.0 $test_clk_outputs
set_output_delay {*}$clk_arrival -min 0.0 $test_clk_outputs
set_input_delay {*}$host_arrival -max 1.0 [get_ports {scan_in[11]}]
set_input_delay {*}$host_arrival -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$host_arrival -max 1.0 [get_ports {scan_out[11]}]
set_output_delay {*}$host_arrival -min 0.0 [get_ports {scan_out[11]}]

# Asynchronous resets
# Both resets assert without a clock and release through reset_sync, and scan_mode can route them straight to the flops.
# Bound them to one clk period from the port and drop the hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# Crossings between clk and host_clk
# Only Gray pointers, one-bit side flags and FIFO words held stable by those pointers cross, each into sync_cell or behind it.
# Each side's synchronized reset also clears the other side's flag synchronizer, whose input is then low.
# Bound every crossing to one clk period without clock latency, and drop its hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
