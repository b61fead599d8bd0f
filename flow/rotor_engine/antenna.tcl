# Rotor engine antenna repair after global route

# Protect the cells that partitions drive
# Only the new diodes move when legalized.
global_route -start_incremental
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match *conb_1 [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source flow/rotor_engine/partition_diodes.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Report how far legalization moved the diodes from their gates
set farthest 0
foreach inst [$block getInsts] {
  if {![string match partition_diode_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach iterm [[[$inst findITerm DIODE] getNet] getITerms] {
    set gate [$iterm getInst]
    if {$gate eq $inst || [string match *__diode_* [[$gate getMaster] getName]] || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne "" && $nearest > $farthest} {
    set farthest $nearest
  }
}
utl::info FLW 965 "Partition diodes lie within [ord::dbu_to_microns $farthest] um of a gate on their net"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_partition_diodes.rpt

source flow/lib/antenna.tcl
