kind = "block"
kit = "sky130hd"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[timing]
max_delay_ns = 13.333

# Functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Outline: 1,138.50 x 582.08 um, the 2:1 rectangle that 50% starting utilization of the
# first synthesis with scan flops gives
[[goal]]
figure = "die_area_um2"
max = 662700
