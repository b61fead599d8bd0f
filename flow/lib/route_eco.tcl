# Post-route repair

source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/timing.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty ECO_SETUP_TCL]} {
  source $::env(ECO_SETUP_TCL)
}
set block [ord::get_db_block]

# Time the routed wires
# The flow extracts one process corner, so both timing corners read the same file unless the
# level brings an extraction of its own for each corner. The resizer gives each net that it changes
# no wire at all, so its repairs look better than they route. Setup gets a margin of its own,
# and a second round repairs what the first left.
if {[env_var_exists_and_non_empty ECO_CORNER_SPEF]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed_$corner.spef
  }
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
  }
}
report_level_timing 6_0_eco_before

# Record each signal net's pins with their cells' places and masters
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set nets_before [net_signatures]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Apply the level's own edits
if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
  source $::env(ECO_EDIT_TCL)
}

# Free the fill sites
remove_fillers
global_route -start_incremental

# Repair slew, then setup and hold
# Antenna diodes load some nets beyond the design's slew limit.
set design_args [expr {[env_var_exists_and_non_empty ECO_DESIGN_ARGS] ? $::env(ECO_DESIGN_ARGS) : {}}]
repair_design -verbose {*}$design_args
set moves [expr {[env_var_exists_and_non_empty ECO_TIMING_ARGS] ? $::env(ECO_TIMING_ARGS) : {}}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose {*}$moves
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Add the level's diodes for the cells that repair put on its nets
if {[env_var_exists_and_non_empty ECO_DIODE_TCL]} {
  source $::env(ECO_DIODE_TCL)
}

# Legalize only the new and resized cells
# Tie cells stay free, because the legalizer keeps their padding only where it may move them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && ![string match *conb_1 [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Reroute the nets whose pins changed or moved
set changed 0
dict for {name pins} [net_signatures] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 960 "ECO: $changed nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the new wires
proc eco_repair_antennas {route_args} {
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    repair_antennas -iterations 5 -ratio_margin 10 -diode_only
    detailed_route {*}$route_args
    incr rounds
  }
}
eco_repair_antennas $route_args

# Buffer the pins that diodes cannot mend
# The router may move wires of nets that the round did not change. At the top, a rerouted net
# into a partition input can then break the met4 side-area ratio against the partition view's
# small gate area, which no diode lifts (the top's third round kept one on
# u_bar_group0/stator_current[1] after five rounds of diodes). ECO_ANTENNA_BUFFER_TCL inserts
# buffers beside such pins; the new cells are legalized and their nets routed once more.
set passes 0
while {[env_var_exists_and_non_empty ECO_ANTENNA_BUFFER_TCL] && [check_antennas] && $passes < 2} {
  incr passes
  set nets_before [net_signatures]
  set insts_before {}
  foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] 1
  }
  global_route -start_incremental
  source $::env(ECO_ANTENNA_BUFFER_TCL)
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $insts_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && ![string match *conb_1 [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  set changed 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  utl::info FLW 963 "ECO antenna pass $passes: $changed nets to route again"
  global_route -end_incremental
  detailed_route {*}$route_args
  eco_repair_antennas $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
