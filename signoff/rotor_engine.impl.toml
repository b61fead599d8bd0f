# Rotor engine implementation

# Modes
# Functional sign-off holds the test controls at zero. The flow reads rotor_engine_func.sdc alone,
# so that hold repair also sees the shift paths. Both modes end with the corrected SRAM hold derate.
[[mode]]
name = "func"
sdc = ["constraints/rotor_engine_func_case.sdc", "constraints/rotor_engine_func.sdc", "constraints/rotor_engine_sram_hold.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rotor_engine_shift.sdc", "constraints/rotor_engine_sram_hold.sdc"]

# Flow results
[files]
synth = "build/rotor_engine/synth.v"
odb = "build/rotor_engine/results/sky130hd/rotor_engine/eco3/6_final.odb"
gds = "build/rotor_engine/results/sky130hd/rotor_engine/eco3/6_final.gds"

# Hardened partition
[[macro]]
name = "bar_group"
lef = "build/bar_group/abstract/bar_group.lef"
gds = "build/bar_group/results/sky130hd/bar_group/eco3/6_final.gds"
lib = { slow = "build/bar_group/abstract/bar_group_slow.lib", typical = "build/bar_group/abstract/bar_group_typical.lib", fast = "build/bar_group/abstract/bar_group_fast.lib" }

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["u_*_ram*/u_sram/addr0*", "u_*_ram*/u_sram/addr1*", "u_*_ram*/u_sram/wmask0*"]
reason = "the SRAM Liberty allows 0.04 ns, which no sky130_fd_sc_hd driver meets at the slow corner even beside the pin; the pins are held to the SDC's 0.75 ns, and the macro's setup and hold tables do not depend on the input slew"

# Gate signals
[[timing.analog_port]]
name = ["gate_in*"]
reason = "gate_in goes straight from the pads to the gate_capture macro, which samples it asynchronously and has no timing arc on it"

# Host link crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host_link/u_inbound/u_write_pointer/gray", "u_host_link/u_inbound/u_read_pointer/gray", "u_host_link/u_outbound/u_write_pointer/gray", "u_host_link/u_outbound/u_read_pointer/gray",
        "u_host_link/u_inbound/u_write_pointer/binary[3]", "u_host_link/u_inbound/u_read_pointer/binary[3]", "u_host_link/u_outbound/u_write_pointer/binary[3]", "u_host_link/u_outbound/u_read_pointer/binary[3]"]
stages = 3
reason = "Gray-coded FIFO pointers, registered before they cross, through three-stage sync_cell; the top bit of a Gray count equals that of its binary count, so synthesis keeps one register for both and the binary one crosses"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_link/host_active", "u_host_link/main_active"]
reason = "each side's out-of-reset flag, through two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_host_link/u_inbound/storage*", "u_host_link/u_outbound/storage*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
reason = "asynchronous reset ports, each released through its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_main/release_stage[1]", "u_reset_sync_host/release_stage[1]"]
reason = "each domain's synchronized reset also clears the other domain's flag synchronizer, so that the host link stops at once, and the same reset holds that synchronizer's input flag low when it releases"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "host_rst_n"]
reason = "scan mode bypasses reset_sync, and the tester holds both resets steady while it shifts"

# Test ports in the functional mode
# They carry nothing while the engine runs. Budgets of 1 ns keep every chain end timed without
# binding the functional repair; the shift mode holds them to the tester's budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Clock and reset pins on the south edge
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

# Supply feed points
# The chip's ring meets the engine's met5 straps at its west and east edges. Every fourth strap
# of each net is fed at both ends, 108.8 um apart along each edge.
[power]
sources.VDD = [
  ["met5", 11.0, 38.08], ["met5", 2391.0, 38.08], ["met5", 11.0, 146.88], ["met5", 2391.0, 146.88],
  ["met5", 11.0, 255.68], ["met5", 2391.0, 255.68], ["met5", 11.0, 364.48], ["met5", 2391.0, 364.48],
  ["met5", 11.0, 473.28], ["met5", 2391.0, 473.28], ["met5", 11.0, 582.08], ["met5", 2391.0, 582.08],
  ["met5", 11.0, 690.88], ["met5", 2391.0, 690.88], ["met5", 11.0, 799.68], ["met5", 2391.0, 799.68],
  ["met5", 11.0, 908.48], ["met5", 2391.0, 908.48], ["met5", 11.0, 1017.28], ["met5", 2391.0, 1017.28],
  ["met5", 11.0, 1126.08], ["met5", 2391.0, 1126.08], ["met5", 11.0, 1234.88], ["met5", 2391.0, 1234.88],
  ["met5", 11.0, 1343.68], ["met5", 2391.0, 1343.68], ["met5", 11.0, 1452.48], ["met5", 2391.0, 1452.48],
  ["met5", 11.0, 1561.28], ["met5", 2391.0, 1561.28], ["met5", 11.0, 1670.08], ["met5", 2391.0, 1670.08],
  ["met5", 11.0, 1778.88], ["met5", 2391.0, 1778.88], ["met5", 11.0, 1887.68], ["met5", 2391.0, 1887.68],
  ["met5", 11.0, 1996.48], ["met5", 2391.0, 1996.48], ["met5", 11.0, 2105.28], ["met5", 2391.0, 2105.28],
  ["met5", 11.0, 2214.08], ["met5", 2391.0, 2214.08], ["met5", 11.0, 2322.88], ["met5", 2391.0, 2322.88],
  ["met5", 11.0, 2431.68], ["met5", 2391.0, 2431.68], ["met5", 11.0, 2540.48], ["met5", 2391.0, 2540.48],
  ["met5", 11.0, 2649.28], ["met5", 2391.0, 2649.28], ["met5", 11.0, 2758.08], ["met5", 2391.0, 2758.08],
  ["met5", 11.0, 2866.88], ["met5", 2391.0, 2866.88], ["met5", 11.0, 2975.68], ["met5", 2391.0, 2975.68]
]
sources.VSS = [
  ["met5", 11.0, 24.48], ["met5", 2391.0, 24.48], ["met5", 11.0, 133.28], ["met5", 2391.0, 133.28],
  ["met5", 11.0, 242.08], ["met5", 2391.0, 242.08], ["met5", 11.0, 350.88], ["met5", 2391.0, 350.88],
  ["met5", 11.0, 459.68], ["met5", 2391.0, 459.68], ["met5", 11.0, 568.48], ["met5", 2391.0, 568.48],
  ["met5", 11.0, 677.28], ["met5", 2391.0, 677.28], ["met5", 11.0, 786.08], ["met5", 2391.0, 786.08],
  ["met5", 11.0, 894.88], ["met5", 2391.0, 894.88], ["met5", 11.0, 1003.68], ["met5", 2391.0, 1003.68],
  ["met5", 11.0, 1112.48], ["met5", 2391.0, 1112.48], ["met5", 11.0, 1221.28], ["met5", 2391.0, 1221.28],
  ["met5", 11.0, 1330.08], ["met5", 2391.0, 1330.08], ["met5", 11.0, 1438.88], ["met5", 2391.0, 1438.88],
  ["met5", 11.0, 1547.68], ["met5", 2391.0, 1547.68], ["met5", 11.0, 1656.48], ["met5", 2391.0, 1656.48],
  ["met5", 11.0, 1765.28], ["met5", 2391.0, 1765.28], ["met5", 11.0, 1874.08], ["met5", 2391.0, 1874.08],
  ["met5", 11.0, 1982.88], ["met5", 2391.0, 1982.88], ["met5", 11.0, 2091.68], ["met5", 2391.0, 2091.68],
  ["met5", 11.0, 2200.48], ["met5", 2391.0, 2200.48], ["met5", 11.0, 2309.28], ["met5", 2391.0, 2309.28],
  ["met5", 11.0, 2418.08], ["met5", 2391.0, 2418.08], ["met5", 11.0, 2526.88], ["met5", 2391.0, 2526.88],
  ["met5", 11.0, 2635.68], ["met5", 2391.0, 2635.68], ["met5", 11.0, 2744.48], ["met5", 2391.0, 2744.48],
  ["met5", 11.0, 2853.28], ["met5", 2391.0, 2853.28], ["met5", 11.0, 2962.08], ["met5", 2391.0, 2962.08]
]
