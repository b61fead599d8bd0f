# Rotor engine, SRAM hold checks

# Tighten the SRAM hold checks by 10%
# The views' hold times are negative (-0.056 ns), so the early check derate of 1.10 in the mode
# constraints made them 6 ps looser instead of tighter. Sign-off and the hand-off read this file
# after the mode constraints. The flow still reads the mode constraints alone, so that the layout
# of release 1.0 is rebuilt unchanged.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_check $sram_cells
