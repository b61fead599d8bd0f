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

Run 21
------

``repair_design`` with 50% slew and 20% load margins stopped with a
segmentation fault in the placement repair. With 30% and 10% it finished in a
session of its own on the same database (814 cells resized, 1,197 buffers),
but run 21 had by then been restarted without margins, so the slew and load
misses of run 20 are not addressed by it. Clock nets are now buffered every
600 um after the macro pins are attached.

::

   [INFO FLW-0920] 4_cts: slow setup WNS -0.189 ns TNS -3.908 ns, fast hold WNS 0.048 ns
   Total          1932136        398843           20.64%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 3 net violations.
   finish report_worst_slack
   worst slack max -0.04

The clock buffers of the small gates made the tree step 0.21 ns worse than
run 20's, on parser paths that repair had strung with seven ``rebuffer``
cells. Run 21 reached GDS with three antenna nets left after five repair
rounds.

Its full sign-off run passed equivalence, crossings, taps, power, grid,
structure, the RTL bench, coverage, constraints and SDC, so the restitch,
tap and crossing fixes hold. It failed:

::

   fail setup/func/ss_100C_1v60: -0.23208 ns, u_mech_model/angle[0]$_DFFE_PN0P_/Q to u_mech_model/angle[29]$_DFFE_PN0P_/D; 92 of 12714 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.023457 ns, u_coupling_interp1/coupling_data[11]$_DFFE_PP_/Q to u_bar_group1/coupling_data[11]; 3 of 12679 endpoints miss
   fail slew/func/ss_100C_1v60: 1969 pins over; worst u_flux_sum0/_643_/Y 2.118 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_coupling_ram0/u_sram/dout1[16] 31 fF (at most 27.56)
   fail slew/func/tt_025C_1v80: 254.57 ps (at most 150), u_config_parser/shadow_word[9].stored[11]$_DFF_PN0_/CLK; 289 of 4983 pins over
   fail nets: 3 nets break an antenna rule: net20968 on met4 at u_bar_group0/stator_current[3] (ratio 12675.47, at most 8694.44)
   fail final/test=workload: fails from seed1, seed3: step 1 DAC word 7fff2ed90f850000, expected 000000000f850000
   fail gds/wires: 610765 shapes of the database are missing from the GDS

The SRAM address hold misses of run 20 are gone. The gate-level simulation of
the final netlist fails the same way as on run 20 (step 1 DAC word), on two of
four seeds, so it was not caused by the restitch fault, and equivalence passes:
the cause is not yet found. The GDS had been streamed in the variant folder
before it was renamed to ``base`` and lacked most of its wires. It was streamed
again from ``base`` (131.5 MB before, 143.0 MB after), and ``signoff run
--only lvs`` on it passed 12 of 12 items. DRC has not been run on the new
GDS.

Flat timing on run 20
---------------------

``scripts/flat_timing.sh`` read both levels' final netlists and sign-off
parasitics (each partition copy by its path). Worst slack in ns, setup /
hold:

=====  ============  ==============  =============  ===============  =============
mode   corner        whole design    gate_capture   SRAM inputs      boundary
=====  ============  ==============  =============  ===============  =============
func   ss_100C_1v60  0.035 / -0.025  0.609 / 1.403  9.881 / -0.025   1.583 / 0.302
func   ff_n40C_1v95  4.881 / -0.016  8.552 / 0.019  11.951 / -0.016  8.987 / 0.023
shift  ss_100C_1v60  0.479 / -0.025  27.28 / 1.403  36.55 / -0.025   3.063 / 0.302
shift  ff_n40C_1v95  9.309 / -0.016  35.22 / 0.019  38.62 / -0.016   9.706 / 0.023
=====  ============  ==============  =============  ===============  =============

The SRAM read paths had 3.779 ns of setup slack at the slow corner. The clock
balance script on run 20 put gate_capture within 0.196 ns of its interface
registers (slow) and 0.077 ns (fast), and every SRAM clock pin within 0.5 ns
of its capture registers except ``u_coupling_ram3`` clk0 at 0.555 ns (slow).
