# Detailed route that recovers from a pin without access points

# Route once more on the kept guides after DRT-1231
# The top's first repair round of the release build stopped with DRT-1231 (the RESET_B pin of
# u_config_parser/active_word_bank[16].stored[9] had no access point) on a net that the round
# had not touched. The error reaches the caller without the pin's name, so every signal net's
# wire is destroyed and the level is routed once more on its kept guides. Any other error, or a
# second DRT-1231, stops the round as before.
if {[info commands ::route_retry_detailed_route_once] eq ""} {
  rename ::detailed_route ::route_retry_detailed_route_once
}

proc ::detailed_route {args} {
  if {![catch {::route_retry_detailed_route_once {*}$args} message options]} {
    return
  }
  if {![string match *DRT-1231* "$message [dict get $options -errorinfo]"]} {
    return -options $options $message
  }
  utl::warn FLW 980 "Detailed route stopped with $message; every signal wire is destroyed and routed again"
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 981 "$destroyed signal wires destroyed"
  ::route_retry_detailed_route_once {*}$args
}
