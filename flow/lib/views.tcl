# Timing and layout views

# Pick the level and the corner of this session
# Each corner gets its own session, because with several corners loaded every view takes the
# slow clock-to-output.
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set cells [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cells.lib

# Read the top's macro views
if {$level eq "rotor_engine"} {
  foreach library [glob build/rotor_engine/views/sky130_sram_*_TT_1p8V_25C.lib] {
    read_liberty $library
  }
  read_liberty views/gate_capture_$cells.lib
  read_liberty build/bar_group/abstract/bar_group_$corner.lib
}

# Read the routed level and its extracted parasitics
set results $::env(VIEW_RESULTS)
read_db $results/6_final.odb
if {[info exists ::env(VIEW_SPEF_PREFIX)]} {
  read_spef $::env(VIEW_SPEF_PREFIX)_$corner.spef
} else {
  read_spef $results/6_final.spef
}

# Time the level alone through its built tree
# Only the clocks are set: the user's constraints add uncertainty, derates, drive and load,
# and a driving cell on a clock port would be counted into every arc.
create_clock -name clk -period 13.333 [get_ports clk]
if {$level eq "rotor_engine"} {
  create_clock -name host_clk -period 16.0 [get_ports host_clk]
  set_clock_groups -asynchronous -group clk -group host_clk
}
set_propagated_clock [all_clocks]

# Write the views
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
