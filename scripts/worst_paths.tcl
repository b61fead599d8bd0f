# Worst-path excerpt of one session

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set failures {}

# Take the input procedures of the flat timing script without running it
proc source_procedures {file names} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^proc\s+(\S+)} $command -> name] && $name in $names} {
      uplevel #0 $command
    }
    set command ""
  }
  foreach name $names {
    if {[info procs ::$name] eq ""} {
      error "$file defines no procedure $name"
    }
  }
}
source_procedures scripts/flat_timing.tcl {setting ns read_parasitics read_all_parasitics}

proc say {text} {
  puts "worst_paths $::level $::mode $::corner: $text"
  flush stdout
}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $::level $::mode $::corner: $text"
  flush stdout
}

# Write the verdict for the wrapper, then leave
proc finish {} {
  set channel [open $::out/summary.tsv w]
  foreach text $::failures {
    puts $channel "fail\t$text"
  }
  puts $channel "verdict\t[expr {[llength $::failures] ? "FAIL" : "PASS"}]"
  close $channel
  say [expr {[llength $::failures] ? "failed" : "passed"}]
  exit [expr {[llength $::failures] > 0}]
}

# Session
set level [setting WORST_LEVEL]
set mode [setting WORST_MODE]
set corner [setting WORST_CORNER]
set build [setting WORST_BUILD build]
set out [file normalize [setting WORST_OUT build/worst_paths/$level/$mode/$corner]]
file mkdir $out
set roles {ss_100C_1v60 {slow max setup} ff_n40C_1v95 {fast min hold}}
if {$level ni {bar_group rotor_engine flat} || $mode ni {func shift} || ![dict exists $roles $corner]} {
  fail "no session for level '$level', mode '$mode' and corner '$corner'"
  finish
}
lassign [dict get $roles $corner] role side check
set design [expr {$level eq "flat" ? "rotor_engine" : $level}]

# Input files
set pdk [setting PDK_ROOT]/sky130A/libs.ref
set libraries [list $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
if {$level eq "rotor_engine"} {
  lappend libraries $build/bar_group/abstract/bar_group_$role.lib
}
lappend libraries \
  $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $pdk/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
if {$design eq "rotor_engine"} {
  lappend libraries views/gate_capture_$corner.lib
}
set sdc_files [expr {$mode eq "func" ? [list constraints/${design}_func_case.sdc] : {}}]
lappend sdc_files constraints/${design}_$mode.sdc
if {$design eq "rotor_engine"} {
  lappend sdc_files constraints/rotor_engine_sram_hold.sdc
}
set top_dir $build/signoff/rotor_engine
set partition_dir $build/signoff/bar_group
set top_spef $top_dir/parasitics/$corner.spef
set partition_spef $partition_dir/parasitics/$corner.spef
if {$level eq "flat"} {
  set databases [list $partition_dir/layout/final.v $top_dir/layout/final.v $top_spef $partition_spef]
  set reference $build/flat_timing/$mode/$corner/summary.tsv
} else {
  set databases [list $build/signoff/$level/layout/final.odb $build/signoff/$level/parasitics/$corner.spef]
  set reference $build/signoff/$level/report.json
}

# Stop before reading anything if an input is missing
foreach file [concat $libraries $sdc_files $databases [list $reference]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}

# Find the figures that the excerpt must repeat
set channel [open $reference]
set text [read $channel]
close $channel
if {$level eq "flat"} {
  set keys [list $check boundary_$check]
  set source "flat timing"
} else {
  set keys [list ${check}_slack_${mode}_${corner}_ns]
  set source "sign-off"
}
set expected {}
foreach key $keys {
  if {$level eq "flat"} {
    set found [regexp -line "^$key\t(\\S+)$" $text -> figure]
  } else {
    set found [regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $text -> figure]
  }
  if {!$found || ![string is double -strict $figure]} {
    fail "$reference holds no figure $key"
    finish
  }
  lappend expected [format %.3f $figure]
}

# Read one report into a string
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

# Read the level's parasitics as sign-off does, or both levels' for the flat design
proc read_level_parasitics {} {
  if {$::level eq "flat"} {
    read_all_parasitics
    return
  }
  set spef [lindex $::databases 1]
  set channel [open $spef]
  set header [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    fail "$spef has no *DIVIDER line"
    return
  }
  sta::set_path_divider $divider
  read_parasitics $spef $::level
  sta::set_path_divider /
}

# Write the worst path and the ten worst endpoints of one query
# Path ends die with the next search, so only names and numbers are kept.
proc excerpt {channel title expected name query} {
  set endpoints {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set ends [sta::find_timing_paths -path_delay $::side -path_group [list $group] \
      -group_path_count 10 -endpoint_path_count 1 {*}$query]
    foreach end $ends {
      lappend endpoints [list [$end slack] $group [get_full_name [$end pin]]]
    }
  }
  set endpoints [lrange [lsort -real -index 0 $endpoints] 0 9]
  if {![llength $endpoints]} {
    fail "no constrained $::check path in the $name query"
    finish
  }
  lassign [lindex $endpoints 0] worst worst_group
  if {[ns $worst] ne $expected} {
    fail "worst $name $::check slack [ns $worst] ns differs from $expected ns in $::reference"
  }

  # Report the worst path of the worst group, or read a given report of the whole design's
  set given [setting WORST_PATH_REPORT]
  if {$given ne "" && $name eq "whole"} {
    set file [open $given]
    set report [read $file]
    close $file
  } else {
    set report [captured {
      report_checks -path_delay $::side -path_group [list $worst_group] -group_path_count 1 {*}$query \
        -format full_clock -fields {input_pin} -digits 3 -no_line_splits
    }]
  }
  set file [open $::out/path_$name.rpt w]
  puts $file $report
  close $file

  # Read the headings, which stand on one line each without line splits
  set headings {}
  foreach key {Startpoint Endpoint {Path Group} {Path Type}} {
    if {![regexp -line "^$key: (.*)$" $report -> value]} {
      fail "the path report has no $key line"
      finish
    }
    dict set headings $key [string trim $value]
  }
  set start [lindex [dict get $headings Startpoint] 0]

  # Read the lines of the path in order, as pins and named lines
  set section launch
  set lines {}
  set report_slack ""
  set unread {}
  foreach line [split $report \n] {
    if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type): |^\s*-+$|^\s*Delay\s+Time\s+Description$|^\s*$} $line]} {
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> report_slack]} {
      break
    }
    if {$section eq "summary"} {
      if {![regexp {^\s+(-?[0-9.]+)\s+data (arrival|required) time$} $line]} {
        lappend unread $line
      }
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> delay time pin cell]} {
      lappend lines [list $section pin $time $pin $cell]
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?([a-z].*)$} $line -> delay time what]} {
      lappend lines [list $section named $time $what $delay]
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(data arrival time|data required time)$} $line -> time what]} {
      lappend lines [list $section named $time $what ""]
      set section [expr {$section eq "launch" ? "capture" : "summary"}]
    } else {
      lappend unread $line
    }
  }
  if {[llength $unread]} {
    fail "[llength $unread] lines of the path report are not understood, first '[lindex $unread 0]'"
  }
  if {$section ne "summary"} {
    fail "the path report ends in its $section section"
  }
  if {$report_slack eq "" || abs($report_slack - [ns $worst]) > 0.0015} {
    fail "the path report gives slack '$report_slack', the worst slack is [ns $worst] ns"
  }

  # Find where the data path leaves the clock network
  # A register's clock pin closes the launch clock network, and an input port opens the data path.
  set first ""
  foreach index [lsearch -all -index 1 $lines pin] {
    lassign [lindex $lines $index] part kind time pin cell
    if {$part eq "launch" && ($pin eq $start || [string first $start/ $pin] == 0)} {
      set first $index
      break
    }
  }
  if {$first eq ""} {
    fail "the path report never reaches the startpoint $start"
    finish
  }
  set data_from [expr {[lindex $lines $first 3] eq $start ? $first : $first + 1}]

  # Fold each run of pins into one line of clock network or data path
  set rows {}
  set previous 0.0
  set run ""
  foreach index [lsearch -all $lines *] {
    lassign [lindex $lines $index] part kind time what delay
    set role [expr {$kind eq "named" ? "" : ($part eq "launch" && $index >= $data_from ? "data" : "clock")}]
    if {$run ne "" && $role ne [lindex $run 0]} {
      lappend rows [lrange $run 1 end]
      set run ""
    }
    if {$role eq ""} {
      lappend rows [list $part $what $delay $time]
    } elseif {$run eq ""} {
      set run [list $role $part "" [format %.3f [expr {$time - $previous}]] $time 1]
    } else {
      lset run 3 [format %.3f [expr {[lindex $run 3] + $time - $previous}]]
      lset run 4 $time
      lset run 5 [expr {[lindex $run 5] + 1}]
    }
    if {$run ne ""} {
      lset run 2 "[expr {$role eq "data" ? "data path" : "clock network"}] to $what"
    }
    set previous $time
  }
  if {$run ne ""} {
    lappend rows [lrange $run 1 end]
  }

  # Group the data path into stages, each the net into a cell and the cell's arc
  set stages {}
  set stage ""
  set previous ""
  foreach entry [lrange $lines $first end] {
    lassign $entry part kind time pin cell
    if {$part ne "launch" || $kind ne "pin"} {
      continue
    }
    set increment [expr {$previous eq "" ? 0.0 : $time - $previous}]
    set previous $time
    set split [string last / $pin]
    set instance [expr {$split < 0 ? $pin : [string range $pin 0 $split-1]}]
    set name [string range $pin $split+1 end]
    set direction [expr {$cell in {in out} ? "port" : [get_property [sta::find_pin $pin] direction]}]
    if {$direction eq "output" && $stage ne "" && [lindex $stage 2] eq $instance} {
      lset stage 0 [expr {[lindex $stage 0] + $increment}]
      lset stage 4 "[lindex $stage 4] -> $name"
      lappend stages $stage
      set stage ""
    } elseif {$direction eq "output"} {
      lappend stages [list $increment 0.0 $instance $cell $name]
    } else {
      if {$stage ne ""} {
        lappend stages $stage
      }
      set stage [list $increment $increment $instance $cell $name]
    }
  }
  if {$stage ne ""} {
    lappend stages $stage
  }

  # Write the excerpt
  puts $channel $title
  puts $channel ""
  puts $channel [format "  %-12s %s ns (%s %s ns)" "worst slack" [ns $worst] $::source $expected]
  foreach key {Startpoint Endpoint {Path Group}} {
    puts $channel [format "  %-12s %s" [string tolower $key] [dict get $headings $key]]
  }
  puts $channel [format "  %-12s %d" "stages" [llength $stages]]
  puts $channel ""
  set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 1]}]]
  set layout "  %-8s %-${width}s %8s %8s"
  puts $channel [format $layout "" "path" delay time]
  foreach row $rows {
    puts $channel [format $layout {*}$row]
  }
  puts $channel [format $layout "" "slack" "" $report_slack]
  puts $channel ""
  puts $channel "  Largest stages of the data path (the net into each cell and its arc, in ns)"
  puts $channel [format "  %8s %8s  %s" stage net "cell arc"]
  foreach entry [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lassign $entry delay net instance cell arc
    puts $channel [format "  %8.3f %8.3f  %s %s (%s)" $delay $net $instance $arc $cell]
  }
  puts $channel ""
  puts $channel "  Ten worst endpoints"
  puts $channel [format "  %8s  %-14s %s" slack "path group" endpoint]
  foreach entry $endpoints {
    lassign $entry slack group pin
    puts $channel [format "  %8s  %-14s %s" [ns $slack] $group $pin]
  }
}

if {[catch {

  # Read the cells, macros and the design
  say "reading libraries"
  if {$level eq "flat"} {
    suppress_msg 1212 1010
  } else {
    suppress_message STA 1212
    suppress_message STA 1010
  }
  foreach library $libraries {
    read_liberty $library
  }
  if {$level eq "flat"} {
    say "reading both netlists"
    read_verilog $partition_dir/layout/final.v
    read_verilog $top_dir/layout/final.v
    link_design rotor_engine
    set partitions [get_cells -quiet -filter "ref_name == bar_group" *]
    if {[llength $partitions] != 4} {
      fail "found [llength $partitions] bar_group instances, expected 4"
    }
  } else {
    say "reading [lindex $databases 0]"
    read_db [lindex $databases 0]
  }

  # Constrain the mode as sign-off does once the tree is built
  say "reading parasitics"
  read_level_parasitics
  say "reading [join $sdc_files {, }]"
  set ::clock_tree_built 1
  foreach file $sdc_files {
    source $file
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Read the parasitics again, because the timer keeps the nets it reduced before the SDC's loads
  say "reading parasitics again"
  read_level_parasitics

  # Require every annotated net to be whole, because a partial one means a SPEF of another layout
  set annotation [captured {report_parasitic_annotation}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the output of report_parasitic_annotation"
  } elseif {$partial > 0} {
    fail "$partial drivers are only partly annotated"
  }
  if {[llength $failures]} {
    finish
  }

  # Worst slack against the reference figure
  say "timing $check"
  set worst [sta::worst_slack_cmd $side]
  if {[ns $worst] ne [lindex $expected 0]} {
    fail "worst $check slack [ns $worst] ns differs from [lindex $expected 0] ns in $reference"
  }

  # Write the whole design's excerpt, and in the flat design the partition boundary's
  set titles {func Functional shift {Scan shift}}
  set channel [open $out/section.txt w]
  excerpt $channel "[dict get $titles $mode] $check at $corner" [lindex $expected 0] whole {}
  if {$level eq "flat"} {
    set boundary {}
    foreach partition $partitions {
      foreach pin [get_pins -quiet [get_full_name $partition]/*] {
        if {[get_property $pin name] ne "clk"} {
          lappend boundary $pin
        }
      }
    }
    puts $channel "\n"
    excerpt $channel "[dict get $titles $mode] $check at $corner across the partition boundary" \
      [lindex $expected 1] boundary [list -through $boundary]
  }
  close $channel
  say "worst $check slack [ns $worst] ns, $source [lindex $expected 0] ns"

} message]} {
  fail "session stopped: $message"
}
finish
