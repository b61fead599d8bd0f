Partition post-route repair
===========================

Run 12 left the routed partition 0.184 ns short at the slow corner on 14
endpoints, and 18 port registers behind the factor word clock gates 0.366 ns
after the mean clock arrival, against 0.3 ns. Run 18 repairs the routed
database of run 12 by ECO, without placing or routing it again. The script
(``flow/lib/route_eco.tcl``) reads the routed database and the flow's own
extracted parasitics, edits and repairs, legalizes only the new and resized
cells, destroys the wires of every net whose pins, places or masters changed,
routes those nets again (global route incremental, then the detailed router),
repairs antennas and fills. The flow's own final report and GDS steps then
finish the variant. Each round runs on six threads.

Clock gate moves
----------------

The first round moves each clock gate whose registers average more than
0.25 ns after the mean register clock arrival one level up the tree:

::

   [INFO FLW-0962] Mean register clock arrival 3.351 ns over 6045 registers
   [INFO FLW-0963] u_factor_store/g_word\[2\].g_stored.u_gate/u_icg, 18 registers 0.273 ns late, clocked from clknet_1_0__leaf_net8098
   [INFO FLW-0963] u_factor_store/g_word\[34\].g_stored.u_gate/u_icg, 18 registers 0.357 ns late, clocked from delaynet_6_clk
   [INFO FLW-0963] u_factor_store/g_word\[3\].g_stored.u_gate/u_icg, 18 registers 0.259 ns late, clocked from delaynet_6_clk

Timing repair on routed parasitics
----------------------------------

With the routed parasitics loaded, the resizer gives each net that it
changes no wire at all, so its repairs look better than they route:

=====================================  ================  ===============
first round                            resizer's figure  final report
=====================================  ================  ===============
setup margin 0.1 ns, no gate moves     +0.068 ns         -0.20 ns
setup margin 0.4 ns, gate moves        +0.398 ns         -0.04 ns
=====================================  ================  ===============

Placement estimates first and the routed parasitics after them stopped the
repair with ``EST-0104`` (inconsistent parasitics state), so the script keeps
the routed parasitics and a 0.4 ns margin, and a second round repairs what the
first left. Buffering in the second round stopped with ``RSZ-0074`` (no tree
from the global routes of a net that the first round had routed again), so it
only sizes cells and swaps pins:

::

   [INFO FLW-0920] 6_0_eco_before: slow setup WNS -0.038 ns TNS -0.038 ns, fast hold WNS 0.048 ns
   [INFO RSZ-0043] Swapped pins on 28 instances.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-0960] ECO: 86 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The abstract written from the repaired partition has the same LEF as before,
so the top was not floorplanned again. Its timing views moved the partition's
clock insertion delay from 3.41 to 3.34 ns at the slow corner.

Sign-off
--------

=====================================  ==========================  ==========================
item                                   run 12                      run 18
=====================================  ==========================  ==========================
setup, func, ss                        -0.184 ns (14 endpoints)    +0.035 ns
hold, func, ff                         +0.026 ns                   +0.033 ns
port skew, func, ss                    0.366 ns (18 registers)     0.244 ns
slew, func and shift, ss               106 pins, up to 1.036 ns    38 pins, up to 0.914 ns
DRC, LVS, antennas                     pass                        pass
=====================================  ==========================  ==========================

The slew misses are on nets that antenna repair loaded with diodes. A first
round that also repaired slew with a 30% margin resized 597 cells and added
58 buffers, and the detailed router then stopped in
``GuideProcessor::genGuides`` (an abort), so that round is not part of the
flow and the slew rows stay open.
