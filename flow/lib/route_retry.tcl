# Detailed route that recovers from a pin without access points

# Route again after DRT-1231, without the wires at the failing instance
# The top's first repair round of the release build stopped with DRT-1231 (the RESET_B pin of
# u_config_parser/active_word_bank[16].stored[9] had no access point) on a net that the round
# had not touched, and neither that cell nor its neighbours had moved. Routing every signal net
# again on the kept guides then ended with 656 shorts after 64 iterations. So a stop now
# destroys only the wires of the nets at the failing pin's instance, and a second stop at the
# same pin those within 10 um of it, and routes again, up to ten times in all. The error
# reaches the caller without the pin's name, which is read from the round's own log, where the
# router has written it. Any other error, an unreadable name, a third stop at one pin or an
# eleventh stop ends the round as before.
if {[info commands ::route_retry_detailed_route_once] eq ""} {
  rename ::detailed_route ::route_retry_detailed_route_once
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

proc ::detailed_route {args} {
  set block [ord::get_db_block]
  set seen {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {::route_retry_detailed_route_once {*}$args} message options]} {
      return
    }
    if {![string match *DRT-1231* "$message [dict get $options -errorinfo]"] || $attempt > 10} {
      return -options $options $message
    }
    set pin [route_retry_failing_pin]
    set slash [string last / $pin]
    set inst [expr {$slash > 0 ? [$block findInst [string range $pin 0 [expr {$slash - 1}]]] : "NULL"}]
    set stops [expr {[dict exists $seen $pin] ? [dict get $seen $pin] + 1 : 1}]
    if {$inst eq "NULL" || $stops > 2} {
      utl::warn FLW 982 "DRT-1231 at '$pin', which this round cannot free"
      return -options $options $message
    }
    dict set seen $pin $stops

    # The first stop at a pin frees its own instance, a second one every instance within 10 um
    set instances [list $inst]
    if {$stops == 2} {
      set box [$inst getBBox]
      set reach [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
      set instances {}
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach
            && [$other_box yMax] >= [$box yMin] - $reach && [$other_box yMin] <= [$box yMax] + $reach} {
          lappend instances $other
        }
      }
    }
    set destroyed 0
    foreach instance $instances {
      foreach iterm [$instance getITerms] {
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
    utl::warn FLW 980 "Detailed route stopped with DRT-1231 at $pin; $destroyed wires at [llength $instances] instances destroyed, attempt $attempt"
  }
}
