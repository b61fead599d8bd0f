# Floorplan procedures

# Keep the ports that match patterns together, in bus order, within a stretch of one edge.
# From and to are fractions of the edge, counted from its south or west end.
proc constrain_pin_group {edge from to patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set index [expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : 0}]
      lappend bits [list $index $name]
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }

  set die [[ord::get_db_block] getDieArea]
  if {$edge in {left right}} {
    set length [ord::dbu_to_microns [$die dy]]
  } else {
    set length [ord::dbu_to_microns [$die dx]]
  }
  set start [format %.2f [expr {$from * $length}]]
  set end [format %.2f [expr {$to * $length}]]
  set_io_pin_constraint -pin_names $names -region $edge:$start-$end -group -order
}

# Place one macro instance, lower left corner in microns, fixed in place.
proc place_fixed_macro {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 910 "No instance $name to place"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
