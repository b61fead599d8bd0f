# Cell in a partition channel

# Move one tie cell into the channel above u_bar_group3
set block [ord::get_db_block]
set lowest_partition [[$block findInst u_bar_group3] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    $inst setLocation [expr {[$lowest_partition xMin] + 20000}] [expr {[$lowest_partition yMax] + 5440}]
    break
  }
}
