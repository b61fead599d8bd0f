# Cell inside the gate-capture halo

# Move one scan flop next to the macro's east edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *sdfrtp* [[$inst getMaster] getName]]} {
    set capture [$block findInst u_gate_capture]
    set box [$capture getBBox]
    $inst setLocation [expr {[$box xMax] + [ord::microns_to_dbu 10.0]}] [expr {[$box yMin] + [ord::microns_to_dbu 100.0]}]
    break
  }
}
