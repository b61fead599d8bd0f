# Rotor engine partition pin buffers

# Find partition inputs behind long wires
# The partition abstract counts each input as 0.06 um2 of gate, so some 450 um of met4 ahead of
# the pin breaks the kit's met4 side-area ratio, which no number of diodes lifts above 11,600.
# Run 21 kept three such nets after five rounds of diodes, and a repair round on run 22 made
# three new ones on rerouted nets. Every input that the checker flags gets a buffer beside its
# pin, which takes the long wire on its own larger gate, where diodes then suffice. With
# ECO_BUFFER_DISTANCE (um), every input whose driver lies further away is buffered too, but at
# 300 um the 154 buffers along the partitions' west edges overflowed the incremental global
# route (GRT-0232).
set block [ord::get_db_block]
set limit [expr {[env_var_exists_and_non_empty ECO_BUFFER_DISTANCE]
  ? [ord::microns_to_dbu $::env(ECO_BUFFER_DISTANCE)] : -1}]
set report $::env(REPORTS_DIR)/6_0_eco_antennas_before.log
check_antennas -report_file $report
set channel [open $report r]
set flagged {}
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
    set pin [expr {$master eq "bar_group" ? $name : ""}]
  } elseif {$pin ne "" && [string match *VIOLATED* $line] && $pin ni $flagged} {
    lappend flagged $pin
  }
}
close $channel

set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bar_group"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distance 0
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        lassign [[$other getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      }
    }
    if {($limit >= 0 && $distance > $limit) || $name in $flagged} {
      lappend targets [list $name $x $y [$inst getBBox]]
    }
  }
}

# Place each buffer 12 um outside the partition edge nearest to its pin
set offset [ord::microns_to_dbu 12]
foreach target $targets {
  lassign $target name x y partition
  set edges [list \
    [expr {$x - [$partition xMin]}] [list [expr {[$partition xMin] - $offset}] $y] \
    [expr {[$partition xMax] - $x}] [list [expr {[$partition xMax] + $offset}] $y] \
    [expr {$y - [$partition yMin]}] [list $x [expr {[$partition yMin] - $offset}]] \
    [expr {[$partition yMax] - $y}] [list $x [expr {[$partition yMax] + $offset}]]]
  set best ""
  foreach {distance location} $edges {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set place $location
    }
  }
  lassign $place place_x place_y
  set location [list [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $name] -location $location \
    -buffer_name antenna_buffer
}
utl::info FLW 962 "[llength $targets] partition pins buffered against antenna ratios, [llength $flagged] of them flagged"
