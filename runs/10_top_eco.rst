Top run 22 and its repair round
===============================

Run 21's flow report met setup (-0.04 ns) and the slew limit where sign-off
found -0.232 ns and 1,969 slow-corner slew misses. The flow had repaired
without margins, and its final antenna repair then loaded nets with diodes
after the last slew repair. Two pins also show that the flow's own limit was
never reached: ``u_flux_sum0/_643_`` (an ``a2111oi_0`` driving 15 fF) kept a
slew of 2.06 ns through every stage.

Run 22
------

Run 22 starts again from run 21's global placement with these changes:

- ``repair_design`` with 30% slew and 10% load margins (50% and 20% had
  crashed it), and 0.15 ns of setup margin in every timing repair;
- ``clkbuf_16`` in place of ``clkbuf_8`` behind clock gates with more than
  eight registers, whose 19 registers spread over 200 um had 255 ps of clock
  slew at the typical corner.

::

   [INFO RSZ-0038] Inserted 1222 buffers in 593 nets.
   Took 33 seconds: repair_design -verbose -cap_margin 10 -slew_margin 30 -match_cell_footprint
   [INFO FLW-0920] 3_place: slow setup WNS -0.058 ns TNS -0.350 ns, fast hold WNS -0.636 ns
   [INFO FLW-0920] 4_cts: slow setup WNS -0.761 ns TNS -2.529 ns, fast hold WNS 0.033 ns
   Total          1932054        399082           20.66%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -0.00

It took 50 minutes on six threads from placement repair to GDS. Global route
had no overflow, detailed route no violations and antenna repair left no net.
The flow's final report still listed slew misses, mostly on diode-loaded nets,
and ``u_flux_sum0/_643_`` again.

Repair round
------------

``make rotor_engine-eco`` repairs the routed database of run 22 in a variant
of its own (``eco1``) with the partition's script (``flow/lib/route_eco.tcl``),
and differs from the partition's rounds in three ways:

- Both timing corners read parasitics extracted with the kit's OpenRCX rules
  (maximum for the slow corner, minimum for the fast one), in a session of
  their own (``flow/lib/extract.tcl``). The flow's own extraction had read
  setup 0.19 ns better than sign-off's.
- ``repair_design`` runs with 20% slew and 10% load margins.
- ``flow/rotor_engine/antenna_eco.tcl`` first buffers each partition input
  that the antenna checker flags (none on run 22).

Four attempts failed before the round completed, each on a fault of the
script:

=====================================  =====================================================
stop                                   cause and fix
=====================================  =====================================================
``DRT-1010`` non-orthogonal wires      extraction in the repair session reorders the routed
                                       wires; extraction moved to a session of its own
``PSM-0069`` on VDD in the report      the resizer used ``probec_p_8``, whose supply pins are
                                       on met5; the round now reads the platform's
                                       ``DONT_USE_CELLS``
``DPL-0033`` padding of a tie cell     a locked ``conb_1`` next to a moved cell; tie cells
                                       are no longer locked during legalization
``GRT-0232`` in incremental route      154 buffers for every partition input more than
                                       300 um from its driver crowded the partitions' west
                                       edges; only flagged pins are buffered now
=====================================  =====================================================

The attempt that stopped in the final report had left three antenna nets at
``u_bar_group0`` inputs after five rounds of diodes. The completed round's
antenna loop went from 32 nets to 7, 4, 1 and 3, and then none.

::

   [INFO FLW-0920] 6_0_eco_before: slow setup WNS -0.390 ns TNS -8.210 ns, fast hold WNS -0.012 ns
   [INFO RSZ-0034] Found 211 slew violations.
   [INFO RSZ-0038] Inserted 34 buffers in 132 nets.
   [INFO RSZ-0051] Resized 27 instances: 27 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO FLW-0960] ECO: 498 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The change to the shared script made ``make`` run the partition's first ECO
round again once, with the same inputs; its second round and the partition's
views were not run again, and the partition files were marked current.

Sign-off
--------

The full ``signoff run`` on the repaired database (``eco1``) passed 25
checks, DRC, LVS, antennas, equivalence, crossings, routing, grid, IR drop
(0.32%) and the RTL bench among them, and was recorded with ``--record``.

=====================================  ==========================  ==========================
item                                   run 21                      run 22, repair round
=====================================  ==========================  ==========================
setup, func, ss                        -0.232 ns (92 endpoints)    -0.113 ns (2 endpoints)
setup, shift, ss                       met                         +0.399 ns
hold, ff (both modes)                  -0.023 ns (3 endpoints)     +0.048 ns
slew, ss                               1,969 pins, up to 2.118 ns  238 pins, up to 2.592 ns
load                                   1 SRAM output, 31 fF        10 pins, up to 140 fF
clock slew, tt                         255 ps (289 pins)           196 ps (29 pins)
antenna nets                           3                           0
DRC, LVS                               not run on the final GDS    pass
gate-level simulation, final netlist   fails on seeds 1 and 3      fails on seed 3
=====================================  ==========================  ==========================

::

   fail setup/func/ss_100C_1v60: -0.1127 ns (at least 0), u_host_link/u_inbound/u_read_pointer/binary[2]$_DFF_PN0_/Q to u_config_parser/shadow_word[0].u_clock_gate/u_icg/GATE; 2 of 12714 endpoints miss
   fail slew/func/ss_100C_1v60: 238 pins over; worst u_saturation_ram/port0_write_data[0]$_DFF_P_/SCD 2.592 ns (at most 0.75), wire24474/X 2.584 ns (at most 0.75)
   fail slew/func/tt_025C_1v80: 195.99 ps (at most 150), u_coupling_interp1/fraction[7]$_DFF_P_/CLK; 29 of 4983 pins over
   SIGNOFF FAIL rotor_engine (not signed off): 25 passed; failed: gatesim, slack, clocks, electrical; open: levels

The worst slew sits on ``wire24474``, a buffer that the repair round's
``repair_design`` inserted. Its new nets had no parasitics at repair time, so
the resizer saw them far lighter than they routed. The own scripts on the same
database: chains, scan flush and the four-state reset run pass; drop split
(0.33% together) and global route (no overflow) pass; flat timing repeats the
setup miss and meets hold (+0.023 ns at ff); clock balance fails at the slow
corner for the clk0 pins of three coupling SRAMs (up to 0.861 ns from their
read-back registers, against 0.5 ns); the layout check finds 163 shapes below
met5 over the macros, not yet sorted into pin access and routing across.

Gate-level simulation
---------------------

The seed-dependent failure is not in the final netlist. The synthesized
netlist fails on other seeds (6, 8 and 12 of 1 to 16 for ``vstep``), and the
RTL bench, which sign-off runs without random start values, fails the same
nine tests on seeds 1 and 3 when given them. The partitions are simulated from
RTL. In ``state_bank`` and ``drive_history`` some registers have an
asynchronous reset and a clock gate that stays closed during reset. When the
reset synchronizer itself starts at 0, the partitions' reset never falls, so a
two-state simulation never runs those registers' reset branch, and the first
step sums their start values into the flux (``u_bar_group1.flux_data`` was
``0xfcc9036dfe64e0fd`` on seed 1). The cells are ``sdfrtp`` flops that clear
while ``RESET_B`` is low, so the chip is not affected. Opening the two gates
during reset passed all 12 tests on seeds 1 to 3 and all-ones on copies of
the RTL and the final netlist. The change needs both levels hardened again, so
it waits for the next RTL change, and the row stays in ``signoff/pending``.
