# Top repair round setup
# The level's own setup, and a detailed route that recovers from DRT-1231 once.
source flow/rotor_engine/setup.tcl
source flow/lib/route_retry.tcl

# Run the round's own edits inside the incremental global route
# route_eco.tcl sources ECO_EDIT_TCL before global_route -start_incremental, and the global
# router then made no guides for the nets that the edits created: the third round's first run
# left 13 delay-cell outputs and one net between SRAM clock buffers without a wire. The edit
# script is taken out of the environment here and sourced as soon as the incremental session
# starts, so that every net it makes or changes is routed.
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  set ::eco_deferred_edit $::env(ECO_EDIT_TCL)
  unset ::env(ECO_EDIT_TCL)
  rename ::global_route ::eco_global_route_now
  proc ::global_route {args} {
    ::eco_global_route_now {*}$args
    if {"-start_incremental" in $args && [info exists ::eco_deferred_edit]} {
      set edit $::eco_deferred_edit
      unset ::eco_deferred_edit
      utl::info FLW 964 "ECO: edits of $edit inside the incremental global route"
      uplevel #0 [list source $edit]
    }
  }
}
