# Rotor engine taps

# Insert taps in every row
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

# Clear the gate-capture halo and the channels
# Rows run under the hard placement blockages, so the tap inserter fills them too. Remove those
# taps to keep them free of cells. The soft blockages under the table SRAMs keep their taps,
# since the pin drivers and repair buffers stand there.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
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
