# A met2 wire across a partition

source tests/cases/layout_routing_common.tcl

# The partition's view obstructs met1 to met4 over its whole outline.
set partition [$block findInst u_bar_group0]
set outline [$partition getBBox]
set x [expr {([$outline xMin] + [$outline xMax]) / 2}]
draw_path [[$partition findITerm clk] getNet] [$tech findLayer met2] \
  [list $x [expr {[$outline yMin] - $reach}] $x [expr {[$outline yMax] + $reach}]]
