Top routing and sign-off
========================

Run 20 took the top from a global route without overflow to GDS on six
threads in 32 minutes. The detailed router ended with 0 violations, and five
rounds of antenna repair with diodes left none:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   finish report_worst_slack
   worst slack max 0.26

The first GDS merge stopped, because neither the partition nor gate_capture
had a layout in it. The partition's GDS is now merged, and gate_capture, a
black box without layout, is left empty (``GDS_ALLOW_EMPTY``).

First sign-off run
------------------

The full ``signoff run`` on run 20 passed DRC, LVS, antennas, routing, grid,
macros, coverage, mutants and the RTL bench, and in the functional mode met
setup at every corner (+0.042 ns at the slow corner). It failed these:

=======================================  ==========================================  ================================
item                                     figure                                      cause
=======================================  ==========================================  ================================
equivalence, gate-level simulation       ``u_mech_model.angle[9]``, ``speed[9]``     scan restitch
taps                                     170 cells up to 241 um from a tap           taps removed under soft blockages
slew, slow corner                        2,119 pins, up to 1.805 ns                  no margin against extraction
load of SRAM outputs                     5 pins, up to 33.4 fF against 27.56 fF      as above
clock slew, typical corner               306 pins, 421 ps against 150 ps             small gates drive 18 to 32 flops
hold, SRAM address                       -0.051 ns (typical), -0.016 ns (fast)       typical-only SRAM views
shift mode setup and output setup        -15.0 ns and -6.9 ns                        crossing bound on port paths
crossings                                4 unlisted                                  merged Gray and binary bits
=======================================  ==========================================  ================================

The equivalence miss came from the scan restitch after global placement.
To reach the output port from its chain's end, it walked back through port
buffers. By then placement had buffered the old last flop's output, and one
buffer also fed ``state_data[9]`` of ``u_mech_model``, so the new last flop
(``u_coupling_ram0/engine_read_data[6]``) drove both:

::

   FINAL  _7859_ a2bb2oi_1
            u_coupling_ram0/engine_read_data[6]$_DFF_P_ sdfxtp_4
   SYNTH  _7859_ a2bb2oi_1
            net state_data[9] (port/const)

The walk now stops at any net with other loads. The chain flush and the chain
check had both passed, because the chain itself was intact. The worst slew
was the partitions' clock, which the attach step fed from the root net beside
the clock port, 2.9 mm away, and which the clock net repair left unbuffered at
its default limit of 3,160 um.

Run 21 is the same floorplan with these changes: the restitch walk, taps kept
under the soft blockages, repair with 50% slew and 20% load margins, a
``clkbuf_8`` beside the registers of each small gate with more than 8 of
them (the gate then takes its clock one level higher), 0.2 ns of extra hold
uncertainty at the SRAM clock pins in the flow only, and clock nets buffered
every 600 um. The shift SDC now bounds only register-to-register crossings by
13.333 ns, so that the scan enable and the host port paths keep the 40 ns
period, and the crossing list names the four merged bits. A sign-off run of
the slack, constraint and SDC checks with the new shift SDC on run 20 left
only the SRAM address hold misses.
