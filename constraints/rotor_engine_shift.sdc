# Rotor engine, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode
# Scan mode routes both raw resets to the flops, and scan_en stays free so that shift and capture are timed together.
set_case_analysis 1 [get_ports scan_mode]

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
set_input_delay {*}$host_arrival -max 16.0 $host_inputs
set_input_delay {*}$host_arrival -min 0.0 $host_inputs
set_output_delay {*}$host_arrival -max 16.0 $host_outputs
set_output_delay {*}$host_arrival -min 0.0 $host_outputs

# DAC word, east edge
set dac_outputs [get_ports {dac_valid dac_data[*]}]
set_output_delay {*}$clk_arrival -max 16.0 $dac_outputs
set_output_delay {*}$clk_arrival -min 0.0 $dac_outputs

# Test ports, south edge
# Chain 11 is the host_clk chain, every other chain runs on clk.
set test_clk_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set test_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$clk_arrival -max 16.0 $test_clk_inputs
set_input_delay {*}$clk_arrival -min 0.0 $test_clk_inputs
set_output_delay {*}$clk_arrival -max 16.0 $test_clk_outputs
set_output_delay {*}$clk_arrival -min 0.0 $test_clk_outputs
set_input_delay {*}$host_arrival -max 16.0 [get_ports {scan_in[11]}]
set_input_delay {*}$host_arrival -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$host_arrival -max 16.0 [get_ports {scan_out[11]}]
set_output_delay {*}$host_arrival -min 0.0 [get_ports {scan_out[11]}]

# Asynchronous resets
# In scan mode both resets reach the flops without a synchronizer.
# Bound them to 13.333 ns from the port and drop the hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# Crossings between clk and host_clk
# Chains stay in one domain, so only the host link crosses, through sync_cell as in the functional mode.
# Bound every crossing between registers to 13.333 ns without clock latency, and drop its hold
# check. Port paths keep the 40 ns period of the tester's clocks: a 16 ns port budget cannot fit
# inside the 13.333 ns bound, and scan_en, timed on clk, also enables the host_clk chain.
set clk_registers [all_registers -clock clk]
set host_registers [all_registers -clock host_clk]
set_max_delay 13.333 -ignore_clock_latency -from $clk_registers -to $host_registers
set_max_delay 13.333 -ignore_clock_latency -from $host_registers -to $clk_registers
set_false_path -hold -from $clk_registers -to $host_registers
set_false_path -hold -from $host_registers -to $clk_registers
