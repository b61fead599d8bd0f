# Rotor engine taps

# Insert taps in every row
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

# Clear the gate-capture halo
# Rows run under the placement blockage, so the tap inserter fills it too. Remove those taps to
# keep the halo free of cells.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  set region [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$region xMax] && [$box xMax] > [$region xMin] &&
        [$box yMin] < [$region yMax] && [$box yMax] > [$region yMin]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
utl::info FLW 932 "Taps removed from blockages: $removed"
