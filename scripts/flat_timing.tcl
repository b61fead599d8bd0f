# Flat timing across both levels

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set failures {}
set figures {}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {text} {
  puts "flat_timing $::mode $::corner: $text"
  flush stdout
}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $::mode $::corner: $text"
  flush stdout
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Write the figures and the verdict for the wrapper, then leave
proc finish {} {
  set channel [open $::out/summary.tsv w]
  foreach {key value} $::figures {
    puts $channel "$key\t$value"
  }
  foreach text $::failures {
    puts $channel "fail\t$text"
  }
  puts $channel "verdict\t[expr {[llength $::failures] ? "FAIL" : "PASS"}]"
  close $channel
  if {[llength $::failures]} {
    say "failed"
    exit 1
  }
  say "passed"
  exit 0
}

# Mode and corner
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [file normalize [setting FLAT_OUT build/flat_timing/$mode/$corner]]
file mkdir $out
set sdc_by_mode {
  func {constraints/rotor_engine_func_case.sdc constraints/rotor_engine_func.sdc constraints/rotor_engine_sram_hold.sdc}
  shift {constraints/rotor_engine_shift.sdc constraints/rotor_engine_sram_hold.sdc}
}
if {![dict exists $sdc_by_mode $mode]} {
  fail "FLAT_MODE must be func or shift, not '$mode'"
  finish
}
if {$corner eq ""} {
  fail "FLAT_CORNER is not set"
  finish
}
set sdc_files [dict get $sdc_by_mode $mode]

# Input files
set top_dir [setting FLAT_TOP_DIR build/signoff/rotor_engine]
set partition_dir [setting FLAT_PARTITION_DIR build/signoff/bar_group]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $top_dir/parasitics/$corner.spef]
set partition_netlist [setting FLAT_PARTITION_NETLIST $partition_dir/layout/final.v]
set partition_spef [setting FLAT_PARTITION_SPEF $partition_dir/parasitics/$corner.spef]
set pdk [setting PDK_ROOT]/sky130A/libs.ref
set sram_dir [setting FLAT_SRAM_LIB_DIR $pdk/sky130_sram_macros/lib]
set libraries [list \
  $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  $sram_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $sram_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  views/gate_capture_$corner.lib]

# Stop before reading anything if an input is missing
foreach file [concat $libraries $sdc_files [list $partition_netlist $top_netlist $top_spef $partition_spef]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}

# Read one SPEF after checking that it belongs to the level
proc read_parasitics {file design args} {
  set channel [open $file]
  set header [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> found]} {
    fail "$file has no *DESIGN line"
    return
  }
  if {$found ne $design} {
    fail "$file is the SPEF of $found, expected $design"
    return
  }
  if {![read_spef {*}$args $file]} {
    fail "read_spef could not read $file"
  }
}

proc read_all_parasitics {} {
  read_parasitics $::top_spef rotor_engine
  foreach partition $::partitions {
    read_parasitics $::partition_spef bar_group -path [get_full_name $partition]
  }
}

# The clock pin behind a register or macro output
proc launch_clock_pin {pin} {
  set found ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [$edge from_pin]
    }
  }
  $edges finish
  return $found
}

# Midpoint of the early and late rising clock arrival at a pin, so that derates are not skew
proc clock_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  return [expr {([$early arrival] + [$late arrival]) / 2}]
}

# Launch and capture clock pins of the worst setup path to every end point
proc clock_pin_pairs {args} {
  set pairs {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    set launch [launch_clock_pin [[[$end path] start_path] pin]]
    set capture_path [$end target_clk_path]
    if {$launch ne "" && $capture_path ne "NULL"} {
      lappend pairs [list $launch [$capture_path pin]]
    }
  }
  return $pairs
}

# Worst path of a query as {slack start end}
# Path ends die with the next search, so only names and numbers leave this procedure.
proc worst_path {side args} {
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
      set start [[[$end path] start_path] pin]
      set worst [list [$end slack] [get_full_name $start] [get_full_name [$end pin]]]
    }
  }
  return $worst
}

proc record {name title worst} {
  if {$worst eq ""} {
    fail "$title: no constrained path"
    lappend ::figures $name none
    return
  }
  lassign $worst slack start end
  lappend ::figures $name [ns $slack] ${name}_path "$start -> $end"
  if {$slack < 0} {
    fail "$title: slack [ns $slack] ns from $start to $end"
  }
}

# Report a class of paths, given as one or more queries, and record its worst slacks
proc judge_class {name title queries} {
  set report $::out/$name.rpt
  set channel [open $report w]
  puts $channel "$title, $::mode mode, $::corner"
  close $channel
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach query $queries {
      set found [worst_path $side {*}$query]
      if {$found ne "" && ($worst eq "" || [lindex $found 0] < [lindex $worst 0])} {
        set worst $found
      }
      report_checks -path_delay $side {*}$query -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
    }
    record ${name}_$check "$title, $check" $worst
  }
}

if {[catch {

  # Silence the common-period warning between clk and host_clk. Their crossings are bounded by
  # set_max_delay, and the warning would repeat on every query.
  suppress_msg 1010

  # Read the cells and macros
  say "reading libraries"
  foreach library $libraries {
    read_liberty $library
  }

  # Link the partition netlist under the top
  say "reading $partition_netlist and $top_netlist"
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design rotor_engine

  # Find the partitions, the macro and the SRAMs
  set partitions [get_cells -quiet -filter "ref_name == bar_group" *]
  set gate_captures [get_cells -quiet -filter "ref_name == gate_capture" *]
  set srams [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
  say "[llength $partitions] partitions, [llength $gate_captures] gate_capture, [llength $srams] SRAMs"
  if {[llength $partitions] != 4} {
    fail "found [llength $partitions] bar_group instances, expected 4"
  }
  foreach partition $partitions {
    if {![llength [get_cells -quiet [get_full_name $partition]/*]]} {
      fail "[get_full_name $partition] holds no cells, so the partition netlist did not link"
    }
  }
  if {[llength $gate_captures] != 1} {
    fail "found [llength $gate_captures] gate_capture instances, expected 1"
  }
  if {[llength $srams] != 6} {
    fail "found [llength $srams] SRAM instances, expected 6"
  }

  # Refuse wired cells that have no timing view
  set unviewed {}
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} {
      continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} {
        dict incr unviewed [[$instance cell] name]
        break
      }
    }
    $pins finish
  }
  dict for {cell count} $unviewed {
    fail "$count instances of $cell have no Liberty view"
  }

  # Read the parasitics ahead of the constraints, which measure the mean clock arrival
  say "reading parasitics"
  read_all_parasitics

  # Read the mode's constraints as sign-off does once the tree is built
  say "reading [join $sdc_files {, }]"
  set ::clock_tree_built 1
  foreach file $sdc_files {
    source $file
  }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # Read the parasitics again, because the timer keeps reduced nets from before the SDC's loads
  say "reading parasitics again"
  read_all_parasitics

  # Check that every driver with a load is annotated
  say "checking parasitic annotation"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set channel [open $out/parasitics.rpt w]
  puts $channel $annotation
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    fail "cannot read the output of report_parasitic_annotation"
  } else {

    # Sort the unannotated drivers into loaded and dangling ones
    set section ""
    set loaded {}
    set dangling 0
    foreach line [split $annotation \n] {
      if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "unannotated" : "partial"}]
        continue
      }
      set name [string trim $line]
      if {$name eq "" || $section ne "unannotated"} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        fail "report_parasitic_annotation names $name, which is not a pin"
        continue
      }
      set loads 0
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
      if {$loads} {
        set level [expr {[regexp {^(u_bar_group\d+)/} $name -> instance] ? $instance : "top"}]
        dict lappend loaded $level $name
      } else {
        incr dangling
      }
    }

    set loaded_count [tcl::mathop::+ 0 {*}[lmap {level names} $loaded {llength $names}]]
    say "unannotated drivers: $unannotated_count ($dangling without a load), partly annotated: $partial_count"
    lappend figures unannotated_loaded $loaded_count unannotated_dangling $dangling partly_annotated $partial_count
    dict for {level names} $loaded {
      fail "$level: [llength $names] loaded drivers without parasitics, first [lindex $names 0]"
    }
    if {$partial_count > 0} {
      fail "$partial_count drivers are only partly annotated, so a level's SPEF is missing or does not match"
    }
  }

  # Stop if the netlist or the parasitics are incomplete, because their slack would mislead
  if {[llength $failures]} {
    say "not timing a design whose netlist or parasitics are incomplete"
    finish
  }

  # Whole design
  say "timing the whole design"
  foreach {side check} {max setup min hold} {
    record $check "whole design, $check" [worst_path $side]
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $out/$check.rpt
  }

  # Gate-capture macro interface
  say "timing the gate_capture interface"
  set macro_outputs [get_pins -quiet -of_objects $gate_captures -filter "direction == output"]
  set macro_inputs [lmap pin [get_pins -quiet -of_objects $gate_captures -filter "direction == input"] {
    if {[regexp {^(clk|gate_in)\M} [get_property $pin name]]} continue
    set pin
  }]
  judge_class gate_capture "gate_capture interface" [list [list -through $macro_outputs] [list -to $macro_inputs]]

  # SRAM half-cycle reads and SRAM inputs
  say "timing the SRAM reads and inputs"
  set sram_outputs [get_pins -quiet -of_objects $srams -filter "direction == output"]
  set sram_inputs [lmap pin [get_pins -quiet -of_objects $srams -filter "direction == input"] {
    if {[get_property $pin name] in {clk0 clk1}} continue
    set pin
  }]
  judge_class sram_read "SRAM read data" [list [list -through $sram_outputs]]
  judge_class sram_input "SRAM inputs" [list [list -to $sram_inputs]]

  # Each SRAM's half-cycle read and its write and address inputs
  foreach sram $srams {
    set sram_name [lindex [split [get_full_name $sram] /] 0]
    set outputs [get_pins -quiet -of_objects $sram -filter "direction == output"]
    set inputs [lmap pin [get_pins -quiet -of_objects $sram -filter "direction == input"] {
      if {[get_property $pin name] in {clk0 clk1}} continue
      set pin
    }]
    judge_class ${sram_name}_read "$sram_name read data" [list [list -through $outputs]]
    judge_class ${sram_name}_input "$sram_name inputs" [list [list -to $inputs]]
  }

  # Partition boundary in both directions
  say "timing the partition boundary"
  set boundary_inputs {}
  set boundary_outputs {}
  foreach partition $partitions {
    foreach pin [get_pins -quiet [get_full_name $partition]/*] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        lappend boundary_outputs $pin
      } elseif {$direction eq "input" && [get_property $pin name] ne "clk"} {
        lappend boundary_inputs $pin
      }
    }
  }
  set queries [list [list -through $boundary_inputs] [list -through $boundary_outputs]]
  judge_class boundary "partition boundary" $queries

  # The boundary by port group, beside the partition's port budgets
  # These figures only measure: the class above judges every boundary path, and a group with no
  # constrained path in a mode shows as none.
  foreach {group pattern} {coupling {^(coupling_|step_start)} stator_factor {^(stator_|factor_)}
                           reset {^rst_n$} flux {^flux_} scan {^scan_}} {
    set through {}
    foreach pin [concat $boundary_inputs $boundary_outputs] {
      if {[regexp $pattern [get_property $pin name]]} {
        lappend through $pin
      }
    }
    foreach {side check} {max setup min hold} {
      set worst [expr {[llength $through] ? [worst_path $side -through $through] : ""}]
      lappend ::figures boundary_${group}_$check [expr {$worst eq "" ? "none" : [ns [lindex $worst 0]]}]
    }
  }

  # Clock skew across the partition boundary
  # Pair each top register with the partition register at the other end of its path
  say "measuring clock skew across the boundary"
  set groups {}
  set rows {}
  foreach pair [concat [clock_pin_pairs -through $boundary_inputs] [clock_pin_pairs -through $boundary_outputs]] {
    set top_pin ""
    set partition_pin ""
    set direction in
    foreach pin $pair {
      if {[regexp {^(u_bar_group\d+)/} [get_full_name $pin] -> instance]} {
        set partition_pin $pin
        set partition $instance
      } else {
        set top_pin $pin
      }
    }
    if {$top_pin eq "" || $partition_pin eq ""} {
      continue
    }
    if {[lindex $pair 0] eq $partition_pin} {
      set direction out
    }
    set top_latency [clock_latency $top_pin]
    set partition_latency [clock_latency $partition_pin]
    if {$top_latency eq "" || $partition_latency eq ""} {
      continue
    }
    set skew [expr {$partition_latency - $top_latency}]
    dict lappend groups "$partition $direction" [list $skew $top_latency $partition_latency]
    lappend rows [list $skew $direction [get_full_name $top_pin] [get_full_name $partition_pin]]
  }

  # Write the skew by partition and direction, and the extremes
  set channel [open $out/boundary_skew.rpt w]
  puts $channel "Clock skew across the partition boundary, $mode mode, $corner"
  puts $channel ""
  puts $channel "Each latency is the midpoint of the early and late clock arrival at the register, in ns."
  puts $channel "Skew is the partition register's latency less the top register's, taken on the worst setup"
  puts $channel "path to every end point that crosses the boundary (in: top to partition, out: back)."
  puts $channel ""
  puts $channel [format "%-14s %-4s %6s  %-18s  %-18s  %s" partition dir paths "top latency" "partition latency" skew]
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    set span {}
    foreach index {0 1 2} {
      set column [lmap value $values {lindex $value $index}]
      lappend span "[ns [tcl::mathfunc::min {*}$column]] to [ns [tcl::mathfunc::max {*}$column]]"
    }
    lassign $span skew_span top_span partition_span
    puts $channel [format "%-14s %-4s %6d  %-18s  %-18s  %s" {*}$key [llength $values] $top_span $partition_span $skew_span]
  }
  set sorted [lsort -real -index 0 $rows]
  foreach {title chosen} [list "Most negative skew" [lrange $sorted 0 9] "Most positive skew" [lreverse [lrange $sorted end-9 end]]] {
    puts $channel "\n$title"
    foreach row $chosen {
      lassign $row skew direction top_name partition_name
      puts $channel [format "%8s  %-3s  %s  %s" [ns $skew] $direction $top_name $partition_name]
    }
  }
  close $channel
  if {![llength $rows]} {
    fail "no register-to-register path crosses the partition boundary"
  } else {
    set skews [lmap row $rows {lindex $row 0}]
    set low [ns [tcl::mathfunc::min {*}$skews]]
    set high [ns [tcl::mathfunc::max {*}$skews]]
    say "boundary skew $low to $high ns over [llength $rows] paths"
    lappend figures boundary_skew_min $low boundary_skew_max $high boundary_skew_paths [llength $rows]
  }

  # Clock skew of the gate_capture interface registers against the macro's clock pin
  set macro_clock [get_pins -quiet -of_objects $gate_captures -filter "name == clk"]
  set macro_latency [clock_latency $macro_clock]
  set skews {}
  foreach pair [concat [clock_pin_pairs -through $macro_outputs] [clock_pin_pairs -to $macro_inputs]] {
    foreach pin $pair {
      if {$pin ne $macro_clock && [set latency [clock_latency $pin]] ne ""} {
        lappend skews [expr {$latency - $macro_latency}]
      }
    }
  }
  set channel [open $out/gate_capture.rpt a]
  if {$macro_latency eq "" || ![llength $skews]} {
    fail "no clocked path between gate_capture and its interface registers"
  } else {
    set low [ns [tcl::mathfunc::min {*}$skews]]
    set high [ns [tcl::mathfunc::max {*}$skews]]
    puts $channel "\nInterface register clock latency less the macro's, over [llength $skews] paths: $low to $high ns"
    say "gate_capture skew $low to $high ns"
    lappend figures gate_capture_skew_min $low gate_capture_skew_max $high
  }
  close $channel

} message]} {
  fail "session stopped: $message"
}
finish
