# A met3 wire across an SRAM

source tests/cases/layout_routing_common.tcl

# Run a met3 wire straight across the saturation SRAM
set sram [$block findInst u_saturation_ram/u_sram]
set outline [$sram getBBox]
set y [expr {([$outline yMin] + [$outline yMax]) / 2}]
draw_path [[$sram findITerm {addr1[0]}] getNet] [$tech findLayer met3] \
  [list [expr {[$outline xMin] - $reach}] $y [expr {[$outline xMax] + $reach}] $y]

