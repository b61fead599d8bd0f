# A met2 strap across gate_capture

source tests/cases/layout_routing_common.tcl

# Lay a met2 strap of VSS across the gate-capture macro
set outline [[$block findInst u_gate_capture] getBBox]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set x [expr {([$outline xMin] + [$outline xMax]) / 2}]
odb::dbSBox_create $swire [$tech findLayer met2] $x [$outline yMin] [expr {$x + [ord::microns_to_dbu 1.6]}] [$outline yMax] STRIPE
