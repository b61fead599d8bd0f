# Rotor engine diodes on partition outputs

# Put a diode beside each cell that a partition drives
# The partition abstract shows none of the metal inside the partition, so check_antennas judges
# a top gate on a partition output by the top's wires alone, and the partition's own stub on the
# same layer went unseen (665 against 400 on met3 in one merged GDS). A diode beside the gate
# protects the whole wire, since both are joined on the lowest layers. Cells already within
# 10 um of a diode on the same net keep that one.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set reach [ord::microns_to_dbu 10]
set index 0
set added 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "bar_group"} {
    continue
  }
  foreach output [$partition getITerms] {
    set net [$output getNet]
    if {[$output getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Find the diodes and gates on the net
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match *__diode_* [$master getName]]} {
        lappend diodes [$inst getLocation]
      } elseif {[$iterm getIoType] eq "INPUT" && ![$master isBlock]} {
        lappend gates $inst
      }
    }

    # Add a diode where none is near
    foreach gate $gates {
      lassign [$gate getLocation] x y
      set near 0
      foreach location $diodes {
        lassign $location diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
      while {[$block findInst partition_diode_$index] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $diode_master partition_diode_$index]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend diodes [list $x $y]
      incr added
    }
  }
}
utl::info FLW 964 "$added diodes beside cells that partitions drive"
