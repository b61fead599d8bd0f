# Early registers behind a delay

# Delay the registers that the tree clocks well before the mean
# Run 25's sign-off found u_config_parser/param_vb[13] clocked 0.95 ns before the mean of the
# port registers at the slow corner, against 0.5 ns. Moving leaves up the tree only makes a
# register earlier, so here each register of the standard cells whose clock arrives more than
# the threshold before the mean of all of them on clk gets a clock buffer of its own group: its early
# registers on one clock net are split by place into clusters of at most eight, and each
# cluster is driven by a clkbuf_4 at its centre. The rounds repeat while registers stay early.
# The host clock's registers have a tree of their own and are left alone.
# A buffer that brings its cluster no closer to the mean is taken out again.
proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk] -cells] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![string match sky130_fd_sc_hd__* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

proc delay_early_registers {threshold rounds} {
  set inserted 0
  set settled {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set pins [register_clock_pins]
    set target [mean_arrival $pins]
    set early {}
    set count 0
    foreach iterm $pins {
      set name [[$iterm getInst] getName]
      if {[dict exists $settled $name]} {
        continue
      }
      set arrival [get_property [sta_pin $iterm] arrival_max_rise]
      if {$arrival < $target - $threshold} {
        dict lappend early [[$iterm getNet] getName] [list $iterm $arrival]
        incr count
      }
    }
    utl::info FLW 970 [format "Round %d: %d registers more than %.2f ns before the mean of %.3f ns" \
      $round $count $threshold $target]
    if {$count == 0} {
      break
    }
    set added {}
    dict for {net entries} $early {
      set iterms {}
      foreach entry $entries {
        lappend iterms [lindex $entry 0]
      }
      foreach cluster [register_clusters $iterms 8] {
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
        set before {}
        foreach iterm $cluster {
          lappend before [list $iterm [get_property [sta_pin $iterm] arrival_max_rise]]
        }
        set original [[lindex $cluster 0] getNet]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $loads -location $location \
          -buffer_name early_clock_buffer
        lappend added [list $original $before]
        incr inserted
      }
    }

    # Undo a buffer that brings its cluster no closer to the mean
    estimate_parasitics -placement
    set undone 0
    foreach entry $added {
      lassign $entry original before
      set error_before 0.0
      set error_after 0.0
      foreach pair $before {
        lassign $pair iterm arrival
        set error_before [expr {$error_before + abs($arrival - $target)}]
        set after [get_property [sta_pin $iterm] arrival_max_rise]
        set error_after [expr {$error_after + abs($after - $target)}]
      }
      if {$error_after < $error_before} {
        continue
      }
      set new_net [[lindex $before 0 0] getNet]
      set buffer [[net_driver $new_net] getInst]
      foreach pair $before {
        set iterm [lindex $pair 0]
        $iterm disconnect
        $iterm connect $original
        dict set settled [[$iterm getInst] getName] 1
      }
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      if {[llength [$new_net getITerms]] == 0} {
        odb::dbNet_destroy $new_net
      }
      incr inserted -1
      incr undone
    }
    if {$undone} {
      utl::info FLW 972 "Round $round: $undone early clock buffers taken out again"
    }
  }
  estimate_parasitics -placement
  set pins [register_clock_pins]
  set target [mean_arrival $pins]
  set earliest 0.0
  set latest 0.0
  foreach iterm $pins {
    set offset [expr {[get_property [sta_pin $iterm] arrival_max_rise] - $target}]
    set earliest [expr {min($earliest, $offset)}]
    set latest [expr {max($latest, $offset)}]
  }
  utl::info FLW 971 [format "%d early clock buffers; registers now %+.3f to %+.3f ns about the mean" \
    $inserted $earliest $latest]
}
