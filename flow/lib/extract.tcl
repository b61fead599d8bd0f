# Parasitics at each corner

# Extract the routed level with the kit's rules, by default at the slow and fast corners
# The technology LEF has no cut resistance, so the kit's contact values (ohms, from its magic
# technology file) are set first. Extraction runs in a session of its own, because a repair
# session that extracted routed on wires that the detailed router refused (DRT-1010).
read_db $::env(EXTRACT_ODB)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corners [expr {[info exists ::env(EXTRACT_CORNERS)] ? $::env(EXTRACT_CORNERS) : {slow fast}}]
foreach corner $corners {
  set rules [dict get {slow max typical nom fast min} $corner]
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
