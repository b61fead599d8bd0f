# Bar group clock gate moves

# Find the clock gate above each register
proc clock_gate_of {iterm} {
  for {set level 0} {$level < 12} {incr level} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

# Collect the register clock arrivals under each gate
set total 0.0
set count 0
set gated [dict create]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set total [expr {$total + $arrival}]
  incr count
  set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
  if {$gate ne "NULL"} {
    dict lappend gated [$gate getName] $arrival
  }
}
set mean [expr {$total / $count}]
utl::info FLW 962 [format "Mean register clock arrival %.3f ns over %d registers" $mean $count]

# Clock the late gates one level higher
# The factor word gates end the tree, and their registers, which take port data, arrived up to
# 0.37 ns after the mean at the slow corner against a port skew limit of 0.3 ns. A gate whose
# registers average more than 0.25 ns late takes its clock from the input of its clock buffer.
dict for {name arrivals} $gated {
  set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  if {$late <= 0.25} {
    continue
  }
  set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
  foreach other [[$clock_pin getNet] getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      set buffer [$other getInst]
    }
  }
  set parent [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  utl::info FLW 963 [format "%s, %d registers %.3f ns late, clocked from %s" $name [llength $arrivals] $late [$parent getName]]
}
