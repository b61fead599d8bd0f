# Small clock gates at register level

# Clock small gates from a register leaf and drive their registers directly
# The tree builder clocks every gate from its own tree about 1.9 ns ahead of the registers,
# so the gating check at the parameter word gates missed by 1.1 ns on the enable path from the
# host FIFO. A gate with at most 32 registers loses its buffers, drives its registers itself and
# takes its clock from the parent of the nearest register leaf, so that the gate stands in for
# a leaf buffer and its registers are in step with the rest.
proc gated_subtree {net} {
  set registers {}
  set buffers {}
  if {$net eq "NULL"} {
    return [list $registers $buffers]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *clkbuf* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [gated_subtree [[$inst findITerm X] getNet]] below_registers below_buffers
      lappend registers {*}$below_registers
      lappend buffers {*}$below_buffers
    } else {
      lappend registers $iterm
    }
  }
  return [list $registers $buffers]
}

# Split registers by place into clusters of at most a given size
# Each split halves the set across its wider spread.
proc register_clusters {registers size} {
  if {[llength $registers] <= $size} {
    return [list $registers]
  }
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $registers x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [register_clusters [lrange $sorted $half end] $size]]
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set flattened 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  lassign [gated_subtree $gated_net] registers buffers
  if {[llength $registers] > 32} {
    continue
  }
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $gated_net
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set clock_pin [$gate findITerm CLK]
  set leaf [nearest_leaf $clock_pin]
  set parent [[[[net_driver $leaf] getInst] findITerm A] getNet]

  # Buffer a larger group beside its registers, a level higher up the tree
  # Driven by the gate alone, 18 to 32 registers saw 421 ps of clock slew at the typical corner,
  # and 255 ps behind a clkbuf_8, where registers spread over 200 um. One clkbuf_16 for 19
  # parameter registers still gave 196 ps, so the group is split by place into clusters of at
  # most 10, each with a buffer at its centre.
  if {[llength $registers] > 8} {
    estimate_parasitics -placement
    foreach cluster [register_clusters $registers 10] {
      set x 0
      set y 0
      set loads {}
      foreach iterm $cluster {
        lassign [box_centre [[$iterm getInst] getBBox]] register_x register_y
        set x [expr {$x + $register_x}]
        set y [expr {$y + $register_y}]
        lappend loads [sta_pin $iterm]
      }
      set location [list [ord::dbu_to_microns [expr {$x / [llength $cluster]}]] \
        [ord::dbu_to_microns [expr {$y / [llength $cluster]}]]]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads -location $location -buffer_name gate_clock_buffer
    }
    set upper [net_driver $parent]
    if {$upper ne "NULL" && [string match *clkbuf* [[[$upper getInst] getMaster] getName]]} {
      set parent [[[$upper getInst] findITerm A] getNet]
    }
  }
  $clock_pin disconnect
  $clock_pin connect $parent
  incr flattened
}

# Remove the clock buffers left without loads
while {1} {
  set unloaded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *clkbuf* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend unloaded [list $inst $net]
      }
    }
  }
  if {[llength $unloaded] == 0} {
    break
  }
  foreach entry $unloaded {
    lassign $entry inst net
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
estimate_parasitics -placement
utl::info FLW 951 "$flattened small clock gates moved to register leaves"
