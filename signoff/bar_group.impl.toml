# Bar group implementation

# Modes
# Functional sign-off holds the test controls at zero. The flow reads bar_group_func.sdc alone, so
# that hold repair also sees the shift paths.
[[mode]]
name = "func"
sdc = ["constraints/bar_group_func_case.sdc", "constraints/bar_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bar_group_shift.sdc"]

# Flow results
[files]
synth = "build/bar_group/synth.v"
odb = "build/bar_group/results/sky130hd/bar_group/eco3/6_final.odb"
gds = "build/bar_group/results/sky130hd/bar_group/eco3/6_final.gds"

# Reset in scan mode
# With scan_mode high the top passes its raw reset port to rst_n, which then clears every flop
# without a synchronizer. In functional mode rst_n is the top's synchronized reset and is timed.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "scan mode bypasses the top's reset_sync, and the tester holds rst_n steady while it shifts"

# Port budgets from the top floorplan
# Derived in bar_group_func.sdc from where each port's driver or receiver sits at the top.
[[timing.port]]
name = "coupling_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "step_start"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "stator_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "factor_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "flux_*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Chains enter and leave at the top's south edge, up to 2.5 mm away
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 19.0]
output_ns = [0.0, 19.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Clock pin
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
