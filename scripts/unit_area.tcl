# Cells and area per unit

# Group the standard cells of a database by their top-level instance
# Cells without a unit prefix (tree, repair and port buffers) are counted as the level's own.
# Fill, tap and decap cells are left out. Flops count the flip-flops and latches of each unit.
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set cells {}
set flops {}
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(fill|tap|decap|tapvpwrvgnd)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  if {[string first / $name] < 0 || ![regexp {^(u_|g_)} $unit]} {
    set unit "(level)"
  }
  regsub {\[[0-9]+\]$|[0-9]+$} $unit {} unit
  regsub {^g_row\\\[[0-9]+\\\]\.} $unit {} unit
  dict incr cells $unit
  dict incr flops $unit 0
  if {[regexp {__(s?e?df|dlx|dlr)} [$master getName]]} {
    dict incr flops $unit
  }
  dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
  dict set area $unit [expr {[dict get $area $unit] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set total_cells 0
set total_flops 0
set total_area 0.0
puts [format "%-24s %8s %8s %12s" unit cells flops "area um2"]
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-24s %8d %8d %12.0f" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $area $unit]]
  incr total_cells [dict get $cells $unit]
  incr total_flops [dict get $flops $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts [format "%-24s %8d %8d %12.0f" total $total_cells $total_flops $total_area]
