# SRAM access-time budget

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set budget_corner [expr {[info exists env(FLAT_CORNER)] ? $env(FLAT_CORNER) : ""}]
set budget_out [file normalize [expr {[info exists env(SRAM_BUDGET_OUT)] ? $env(SRAM_BUDGET_OUT) : "build/sram_budget/$budget_corner"}]]
set ratio_file [expr {[info exists env(SRAM_BUDGET_RATIOS)] ? $env(SRAM_BUDGET_RATIOS) : "build/sram_budget/ratios.tsv"}]

proc stop {text} {
  puts "FAIL sram_budget $::budget_corner: $text"
  exit 1
}

# Pick the ratio of the corner
set roles {ss_100C_1v60 slow ff_n40C_1v95 fast}
if {![dict exists $roles $budget_corner]} {
  stop "FLAT_CORNER must be ss_100C_1v60 or ff_n40C_1v95, not '$budget_corner'"
}
set role [dict get $roles $budget_corner]
if {![file readable $ratio_file]} {
  stop "missing ratio file $ratio_file"
}
set channel [open $ratio_file]
set ratios {}
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  if {![regexp {^(\w+)\t([0-9]+(\.[0-9]+)?)$} $line -> key value]} {
    stop "cannot parse '$line' in $ratio_file"
  }
  dict set ratios $key $value
}
close $channel
if {![dict exists $ratios $role] || [dict get $ratios $role] <= 0} {
  stop "$ratio_file gives no $role ratio"
}
set ratio [dict get $ratios $role]

# Run flat timing in this session, with the sign-off derates
# Its finish procedure ends the session with exit, so exit is held back while it runs and its
# status comes back as an error code. Its procedures and the linked design stay for the budget.
set env(FLAT_MODE) func
set env(FLAT_OUT) $budget_out/flat
rename exit session_exit
proc exit {{status 0}} {
  return -code error -errorcode [list FLAT_TIMING $status] "flat timing ended with status $status"
}
catch {source scripts/flat_timing.tcl} message options
rename exit {}
rename session_exit exit
if {[lindex [dict get $options -errorcode] 0] ne "FLAT_TIMING"} {
  stop "flat timing stopped: $message"
}
if {[lindex [dict get $options -errorcode] 1] != 0} {
  stop "flat timing at the sign-off derates failed, see $budget_out/flat/summary.tsv"
}
set flat_figures $figures

# Start the budget's own summary
set failures {}
set figures [list ratio $ratio]
set out $budget_out
proc say {text} {
  puts "sram_budget $::corner: $text"
  flush stdout
}
say "flat timing passed at the sign-off derates, scaling the SRAM arcs by $ratio"

# Scale the SRAM arcs in place of the sign-off derate
# Delays keep the 5% on-chip variation of every other cell on top of the ratio. Checks take the
# ratio alone, as the standard cells' checks carry no derate.
set variation 0.05
set late [expr {$ratio * (1 + $variation)}]
set early [expr {$ratio * (1 - $variation)}]
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late $late -cell_delay $sram_cells
set_timing_derate -early $early -cell_delay $sram_cells
set_timing_derate -late $ratio -cell_check $sram_cells
set_timing_derate -early $ratio -cell_check $sram_cells
lappend figures late_derate [format %.4f $late] early_derate [format %.4f $early]

# Worst path at one SRAM pin as {slack arc}, where arc is the pin's setup or hold time, or the
# clock-to-output delay on the path, as timed
proc sram_arc {pin side} {
  set output [expr {[get_property $pin direction] eq "output"}]
  set query [expr {$output ? "-through" : "-to"}]
  set ends [sta::find_timing_paths -path_delay $side $query $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  if {!$output} {
    return [list $slack [sta::time_sta_ui [$end margin]]]
  }

  # Take the output's arrival less its clock pin's on the same edge and side
  set start [[$end path] start_path]
  if {[get_full_name [$start pin]] ne [get_full_name $pin]} {
    fail "the worst path through [get_full_name $pin] starts at [get_full_name [$start pin]]"
    return ""
  }
  set clock_pin [launch_clock_pin $pin]
  set clock_path NULL
  if {$clock_pin ne ""} {
    set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] fall $side]
  }
  if {$clock_path eq "NULL"} {
    fail "no falling clock arrival behind [get_full_name $pin]"
    return ""
  }
  return [list $slack [sta::time_sta_ui [expr {[$start arrival] - [$clock_path arrival]}]]]
}

if {[catch {

  # Budget of every SRAM pin at the corner's own side
  # Setup at ss gives the largest clock-to-output or setup time, hold at ff the smallest
  # clock-to-output or the largest hold time, each as the view would state it before variation.
  set side [expr {$role eq "slow" ? "max" : "min"}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set pins {}
  set unused {}
  set rows {}
  say "timing every SRAM pin with scaled arcs ($check)"
  foreach sram $srams {
    set instance [lindex [split [get_full_name $sram] /] 0]
    foreach pin [get_pins -of_objects $sram] {
      set name [get_property $pin name]
      if {$name in {clk0 clk1}} continue
      if {![regexp {^(dout|addr|din|wmask|csb|web)([01])} $name -> group port]} {
        fail "$instance pin $name belongs to no port"
        continue
      }
      set key "$instance $port $group"
      dict lappend pins $key $pin
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        dict lappend unused $key "tied to [sta::pin_sim_logic_value $pin]"
        continue
      }
      if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] < 2} {
        dict lappend unused $key unloaded
        continue
      }
      set found [sram_arc $pin $side]
      if {$found eq ""} {
        fail "$instance $name: no constrained path"
        continue
      }
      lassign $found slack arc

      # Turn the arc as timed into the view's figure, and find the figure that leaves no slack
      set output [expr {$group eq "dout"}]
      set derate [expr {$output ? ($side eq "max" ? $late : $early) : $ratio}]
      set sign [expr {$output && $side eq "min" ? -1 : 1}]
      set scaled [expr {$arc * $ratio / $derate}]
      set limit [expr {($arc + $sign * $slack) * $ratio / $derate}]
      lappend rows [list $key $name $slack [expr {$scaled / $ratio}] $scaled $limit]
    }
  }

  # Keep the binding pin of each port and group
  set bound {}
  foreach row $rows {
    lassign $row key name slack typical scaled limit
    set lower [expr {[lindex $key 2] eq "dout" && $side eq "min"}]
    if {![dict exists $bound $key]} {
      dict set bound $key $row
      continue
    }
    set held [lindex [dict get $bound $key] 5]
    if {($lower && $limit > $held) || (!$lower && $limit < $held)} {
      dict set bound $key $row
    }
  }

  # Write the budget table
  set channel [open $out/budget.rpt w]
  puts $channel "SRAM access-time budget, func mode, $corner, SRAM arcs scaled by $ratio"
  puts $channel "Figures in ns as the SRAM view would state them: typical, scaled by the ratio, and the limit"
  puts $channel "at which the port's worst path still meets $check. The limit is the clock to output of read"
  puts $channel "data (the largest at setup, the smallest at hold) and the $check time of inputs."
  puts $channel ""
  set format "%-18s %-4s %-6s %5s  %-10s %8s %8s %8s %8s %8s"
  puts $channel [format $format instance port group pins "worst pin" typical scaled limit margin slack]
  set notes {}
  foreach key [lsort [dict keys $pins]] {
    lassign $key instance port group
    set count [llength [dict get $pins $key]]
    if {[dict exists $unused $key]} {
      set reasons [dict get $unused $key]
      lappend notes "$instance port $port $group: [llength $reasons] of $count pins [lindex $reasons 0], not timed"
    }
    if {![dict exists $bound $key]} {
      lappend figures "${instance}_$group$port" none
      continue
    }
    lassign [dict get $bound $key] key name slack typical scaled limit
    set sign [expr {$group eq "dout" && $side eq "min" ? -1 : 1}]
    set margin [expr {$sign * ($limit - $scaled)}]
    set values [lmap value [list $typical $scaled $limit $margin $slack] {format %.3f $value}]
    puts $channel [format $format $instance $port $group $count $name {*}$values]
    lappend figures "${instance}_$group$port" [join $values /]
    if {$slack < 0} {
      fail "$instance $name: slack [format %.3f $slack] ns with the SRAM arcs scaled by $ratio"
    }
  }
  puts $channel ""
  puts $channel [join $notes \n]
  close $channel

  # Judge every SRAM class with scaled arcs, beside the figures at the sign-off derates
  say "timing the SRAM classes with scaled arcs"
  foreach sram $srams {
    set instance [lindex [split [get_full_name $sram] /] 0]
    set outputs {}
    set inputs {}
    dict for {key members} $pins {
      if {[lindex $key 0] ne $instance} continue
      if {[lindex $key 2] eq "dout"} {
        lappend outputs {*}$members
      } else {
        lappend inputs {*}$members
      }
    }
    judge_class ${instance}_read "$instance read data, scaled" [list [list -through $outputs]]
    judge_class ${instance}_input "$instance inputs, scaled" [list [list -to $inputs]]
    foreach class {read input} {
      foreach check {setup hold} {
        set before [expr {[dict exists $flat_figures ${instance}_${class}_$check] ? [dict get $flat_figures ${instance}_${class}_$check] : "none"}]
        lappend figures ${instance}_${class}_${check}_signoff $before
      }
    }
  }

} message]} {
  fail "session stopped: $message"
}
finish
