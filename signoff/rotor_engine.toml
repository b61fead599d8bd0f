include = ["signoff/rotor_engine.limits.toml", "signoff/rotor_engine.impl.toml"]
design = "designs/rotor_engine.json"

# Give every tool four times its time-out, for a die of 7.3 mm2 with four partitions flattened
patience = 4

# Coupling and table SRAMs
# The LEFs are the flow's run-time copies, which add antenna gate area to every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/rotor_engine/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rotor_engine/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Gate-capture black box
[[macro]]
name = "gate_capture"
lef = "views/gate_capture.lef"
lib = { ss_100C_1v60 = "views/gate_capture_ss_100C_1v60.lib", tt_025C_1v80 = "views/gate_capture_tt_025C_1v80.lib", ff_n40C_1v95 = "views/gate_capture_ff_n40C_1v95.lib" }
model = ["views/gate_capture.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the flow after synthesis, so the RTL's scan ports are left open"
