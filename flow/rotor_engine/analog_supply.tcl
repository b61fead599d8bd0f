# Rotor engine analog supply

# Analog supply pair
# Each of VDDA and VSSA gets its own met4 pin on the die's south edge and a strap up to the
# macro's pin, so that neither touches the core grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
foreach net_name {VDDA VSSA} {
  set net [$block findNet $net_name]
  set iterm [lindex [$net getITerms] 0]
  set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set origin [[$iterm getInst] getLocation]
  set x1 [expr {[lindex $origin 0] + [$pin_box xMin]}]
  set x2 [expr {[lindex $origin 0] + [$pin_box xMax]}]
  set y2 [expr {[lindex $origin 1] + [$pin_box yMax]}]

  $net setSpecial
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $met4 $x1 0 $x2 [ord::microns_to_dbu 2.0]
  $bpin setPlacementStatus FIRM

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $met4 $x1 0 $x2 $y2 STRIPE
}
