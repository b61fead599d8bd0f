# Flow gates for continuous integration

# Read the placed partition and its functional constraints
set results $::env(RESULTS_DIR)
define_corners slow
read_liberty -corner slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $results/$::env(CHECK_ODB)
set failures 0

# Read the SDC and count constraints that match nothing
# OpenSTA only warns about a name it can't find, so the warnings are counted here.
set unmatched 0
rename ::sta::sta_warn ::sta::sta_warn_original
proc ::sta::sta_warn {id message} {
  global unmatched
  if {[string match "*not found*" $message] || [string match "*no valid objects*" $message]} {
    incr unmatched
  }
  ::sta::sta_warn_original $id $message
}
read_sdc $::env(CHECK_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_original ::sta::sta_warn
if {$unmatched > 0} {
  puts "FAIL sdc: $unmatched names in $::env(CHECK_SDC) match nothing"
  incr failures
} else {
  puts "PASS sdc: every name matches"
}

# Count unconstrained endpoints
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set unconstrained [regexp -all {unconstrained endpoint} [read $channel]]
close $channel
if {$unconstrained > 0} {
  puts "FAIL endpoints: unconstrained endpoints, see $report"
  incr failures
} else {
  puts "PASS endpoints: all constrained"
}

# Check the macros
# Each must be placed and fixed, inside the core, on the manufacturing grid, and clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || ![$inst isPlaced]} {
    puts "  [$inst getName] is not fixed in place"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  [$inst getName] lies outside the core"
    incr illegal
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "  [$inst getName] is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "  [$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal > 0} {
  puts "FAIL macros: $illegal faults in [llength $macros] macros"
  incr failures
} else {
  puts "PASS macros: [llength $macros] legal"
}

# Check that every supply pin is on a net and that the grid reaches every cell
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
set grid_faults 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName] -error_file $::env(REPORTS_DIR)/ci_grid_[$net getName].rpt} result] || !$result} {
      puts "  [$net getName] grid is not connected"
      incr grid_faults
    }
  }
}
if {$floating > 0 || $grid_faults > 0} {
  puts "FAIL supplies: $floating supply pins on no net, $grid_faults grids with unconnected parts"
  incr failures
} else {
  puts "PASS supplies: every supply pin is on a connected grid"
}

if {$failures > 0} {
  puts "CI FLOW FAIL: $failures checks failed"
  exit 1
}
puts "CI FLOW PASS"
