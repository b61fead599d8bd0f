# Routing over macros, shared by the bad cases

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Draw one path of a net
proc draw_path {net layer points} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  foreach {x y} $points {
    $encoder addPoint $x $y
  }
  $encoder end
}

# Land a wire on addr1[0] of the slotting SRAM from outside its outline
set sram [$block findInst u_slotting_ram/u_sram]
set iterm [$sram findITerm {addr1[0]}]
lassign [lindex [$iterm getGeometries] 0] layer pin
set outline [$sram getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set reach [ord::microns_to_dbu 5.0]
if {[$pin xMin] == [$outline xMin]} {
  set outside [list [expr {[$outline xMin] - $reach}] $y]
} elseif {[$pin xMax] == [$outline xMax]} {
  set outside [list [expr {[$outline xMax] + $reach}] $y]
} elseif {[$pin yMin] == [$outline yMin]} {
  set outside [list $x [expr {[$outline yMin] - $reach}]]
} else {
  set outside [list $x [expr {[$outline yMax] + $reach}]]
}
draw_path [$iterm getNet] $layer [concat $outside $x $y]

