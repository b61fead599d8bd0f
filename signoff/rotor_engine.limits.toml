kind = "block"
kit = "sky130hd"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# SRAMs and gate-capture digital supply (3 mA at 1.8 V)
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.gate_capture = 5.4

[timing]
max_delay_ns = 13.333

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.4]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Host link, north edge
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "mean"

# DAC word, east edge
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "mean"

# Tester ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "mean"

# One model step every 150 cycles
[[goal]]
figure = "bench_step_cycles"
max = 150

# Outline: 2,402.12 x 3,046.40 um, the floorplan of four partitions, six SRAMs and
# gate_capture at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7317820
