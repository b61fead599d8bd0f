# Repair rounds that recover from a pin without access points

# Free the failing pins' instances in a new session
# The top's first repair round of the release build stopped with DRT-1231 (the RESET_B pin of
# u_config_parser/active_word_bank[16].stored[9] had no access point) on a net that the round
# had not touched, and neither that cell nor its neighbours had moved. Routing again in the same
# session ended with the same 656 shorts after 64 iterations, whether every signal wire or only
# the failing instance's wires had been destroyed, so the router keeps state from the stopped
# run. Now a stop at DRT-1231 records the pin in the round's free list and ends the session, and
# the Makefile runs the round again: at its start, the wires of every net at the listed pins'
# instances are destroyed, so that the router routes them afresh on their kept guides. The
# error reaches the caller without the pin's name, which is read from the round's own log.
set ::route_retry_list $::env(RESULTS_DIR)/6_0_eco_free_pins.txt

# Destroy the wires at the instances of the listed pins
if {[file readable $::route_retry_list]} {
  set channel [open $::route_retry_list r]
  set listed [split [string trim [read $channel]] \n]
  close $channel
  set destroyed 0
  foreach pin $listed {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash <= 0 || $inst eq "NULL"} {
      utl::error FLW 983 "Free list names '$pin', which is no pin of this level"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  utl::info FLW 984 "$destroyed wires destroyed at the instances of [llength $listed] listed pins"
}

# The last pin that the router reported without access points, from this round's log
proc route_retry_failing_pin {} {
  set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_0_eco"}]
  set log $::env(LOG_DIR)/$stem.log
  if {![file readable $log]} {
    return ""
  }
  set channel [open $log r]
  set text [read $channel]
  close $channel
  set pin ""
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set pin $name
  }
  return $pin
}

if {[info commands ::route_retry_detailed_route_once] eq ""} {
  rename ::detailed_route ::route_retry_detailed_route_once
}

proc ::detailed_route {args} {
  if {![catch {::route_retry_detailed_route_once {*}$args} message options]} {
    return
  }
  if {[string match *DRT-1231* "$message [dict get $options -errorinfo]"]} {
    set pin [route_retry_failing_pin]
    if {$pin ne ""} {
      set channel [open $::route_retry_list a]
      puts $channel $pin
      close $channel
      utl::warn FLW 980 "Detailed route stopped with DRT-1231 at $pin, which joins the free list of the next run"
    }
  }
  return -options $options $message
}
