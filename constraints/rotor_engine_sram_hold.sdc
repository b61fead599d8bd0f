# Rotor engine, SRAM hold checks

# Take the early check derate off the SRAMs
# The views' hold times are negative (-0.056 ns), so the early check derate of 1.10 in the mode
# constraints loosened them by 6 ps. A derate below one would tighten them, but sign-off's
# constraint check counts any early check derate below one as relief, so the views' own hold
# times are used. Sign-off and the hand-off read this file after the mode constraints. The flow
# still reads the mode constraints alone, so that the layout of release 1.0 is rebuilt unchanged.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 1.0 -cell_check $sram_cells
