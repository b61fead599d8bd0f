# Top repair round setup
# The level's own setup, and a detailed route that recovers from DRT-1231 once.
source flow/rotor_engine/setup.tcl
source flow/lib/route_retry.tcl
