# Rotor engine floorplan

source flow/lib/floorplan.tcl

# Core and die
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

# Sort the macro instances by kind
# Each quadrant's partition and coupling SRAM carry its number at the end of the wrapper's name.
set partitions {}
set coupling_rams {}
set table_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    bar_group {
      regexp {u_bar_group([0-9])} $name -> quadrant
      lappend partitions [list $quadrant $inst]
    }
    sky130_sram_2kbyte_1rw1r_32x512_8 {
      regexp {u_coupling_ram([0-9])} $name -> quadrant
      lappend coupling_rams [list $quadrant $inst]
    }
    sky130_sram_1kbyte_1rw1r_32x256_8 {
      lappend table_rams [list $name $inst]
    }
    gate_capture {
      set gate_capture $inst
    }
  }
}
if {[llength $partitions] != 4 || [llength $coupling_rams] != 4 || [llength $table_rams] != 2} {
  utl::error FLW 930 "Expected 4 partitions, 4 coupling SRAMs and 2 table SRAMs"
}

# Partition column, u_bar_group0 at the north
# A 20 um strip along the north edge leads the host pins into the spine, and the partitions
# are 25 um apart.
set north_strip 20.0
set channel 25.0
foreach entry [lsort -index 0 $partitions] {
  lassign $entry quadrant inst
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {$core_east - $width}]
  set y [expr {$core_north - $north_strip - $height - $quadrant * ($height + $channel)}]
  place_fixed_macro [$inst getName] $x $y R0
  set partition_y($quadrant) $y
  set partition_height $height
  set spine_east $x
}

# SRAM column, each coupling SRAM level with its partition
# Port 0 faces the 30 um strip of driver rows on the west, port 1 faces the spine.
set driver_strip 30.0
foreach entry [lsort -index 0 $coupling_rams] {
  lassign $entry quadrant inst
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {$core_west + $driver_strip}]
  set y [expr {$partition_y($quadrant) + ($partition_height - $height) / 2.0}]
  place_fixed_macro [$inst getName] $x $y R0
  set spine_west [expr {$x + $width}]
}
utl::info FLW 931 [format "Spine %.1f um wide" [expr {$spine_east - $spine_west}]]

# Keep the channels between partitions and the north strip over them free of cells
# The placer put some 1,700 cells there, and their nets could then only cross the partitions.
for {set quadrant 0} {$quadrant < 3} {incr quadrant} {
  set channel_north $partition_y($quadrant)
  set channel_south [expr {$partition_y([expr {$quadrant + 1}]) + $partition_height}]
  create_blockage -region [list $spine_east $channel_south $core_east $channel_north]
}
create_blockage -region [list $spine_east [expr {$partition_y(0) + $partition_height}] $core_east $core_north]

# Gate capture at the southwest corner, next to the gate pads
place_fixed_macro [$gate_capture getName] $core_west $core_south R0

# Keep its 40 um halo free of cells
# The macro's own obstructions already keep every layer below met5 clear over it.
set halo 40.0
set capture_east [expr {$core_west + [ord::dbu_to_microns [[$gate_capture getMaster] getWidth]]}]
set capture_north [expr {$core_south + [ord::dbu_to_microns [[$gate_capture getMaster] getHeight]]}]
create_blockage -region [list $core_west $core_south [expr {$capture_east + $halo}] [expr {$capture_north + $halo}]]

# Table SRAMs in the south band, east of the halo
# Each keeps a 20 um routing gap on its south side for clk0 and addr1[7:4]. The first stands
# 60 um from the halo, and the two stand 100 um apart, where the drivers of both SRAMs' facing
# pins meet. With 60 um between them global route overflowed there.
set table_gap 100.0
set x [expr {$capture_east + $halo + 60.0}]
foreach entry [lsort -index 0 $table_rams] {
  lassign $entry name inst
  place_fixed_macro $name $x [expr {$core_south + 20.0}] R0
  set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $table_gap}]
}
set table_east [expr {$x - $table_gap}]

# Keep the placer out of the routing gaps under the table SRAMs
# Cells placed in a gap can leave it only over the SRAM. The blockages are soft, so that the
# pin drivers of the south edge can still be legalized there.
foreach entry $table_rams {
  set box [[lindex $entry 1] getBBox]
  create_blockage -soft -region [list [ord::dbu_to_microns [$box xMin]] $core_south \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
}

# Host link on the north edge, over the spine
constrain_pin_group top [expr {($spine_west + 10.0) / $die_width}] [expr {($spine_east - 10.0) / $die_width}] \
  {host_clk host_rst_n host_in_valid host_in_data[*] host_in_ready host_out_valid host_out_data[*] host_out_ready}

# DAC word on the east edge, beside the south band
constrain_pin_group right [expr {($core_south + 20.0) / $die_height}] [expr {($core_south + 460.0) / $die_height}] \
  {dac_valid dac_data[*]}

# Gate signals on the south edge, between the macro and its halo edge
constrain_pin_group bottom [expr {($capture_east + 5.0) / $die_width}] [expr {($capture_east + $halo - 5.0) / $die_width}] \
  {gate_in[*]}

# Clock, reset and test ports on the south edge, east of the table SRAMs
constrain_pin_group bottom [expr {($table_east + 20.0) / $die_width}] [expr {($table_east + 320.0) / $die_width}] \
  {scan_in[*] scan_en rst_n clk scan_mode scan_out[*]}

# Place the ports
place_pins -hor_layers met3 -ver_layers met2
