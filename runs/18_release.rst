Release 1.0.2 build
===================

Release 1.0.2 mends three faults of the top's RTL and lays the top out again.
Partition run 36 and top runs 37 and 38 are its build. The partition's RTL
and layout inputs are those of release 1.0.1 but for a comment in its
functional SDC.

Faults and fixes
----------------

FRICTION written while the engine ran reached the net torque one step late.
The mechanical model issues the friction product in the step-start cycle,
but the parser loaded the active parameter set only at the end of that
cycle, so the step read the set from before its start. The parser now loads
a waiting set at the edge that raises ``step_start``, from the sequencer's
new ``step_start_next``, and a set whose checksum comes in the cycle before
a start takes effect at that start.

A RUN taken while the step after a STOP still ran armed the gate-capture
macro in the cycle after RUN, up to 48 cycles before the run's first step,
so every window of that run ended early. The arm now rises at the edge that
starts the run's first step.

After a main reset alone, ``host_in_ready`` and ``host_out_valid`` stayed
high for two more ``host_clk`` edges, because the host side learnt of the
reset only through the flag synchronizer. Either synchronized reset now
clears both flag synchronizers. Sign-off's crossings check on the new top's
floorplan found the four resulting reset crossings, which are listed as
scheme ``reset`` in ``signoff/rotor_engine.impl.toml``.

Bench cases
-----------

Each case was run against the RTL before the fixes (``6202776``) and after
them:

=====================================  ==============================================  ==========
run (``+test=``)                       before the fixes                                after
=====================================  ==============================================  ==========
``packets_friction_start``             state word 6 reads 1a2b3ba0, expected           pass
                                       1a2b3b1b, with the checksum two cycles after
                                       a start and in the last cycle before one
``stop_load_restart_windows``          step 7 DAC word fb6702c2ffff0000, expected      pass
                                       f91303f9ffff0002
``reset_min_phases`` (seed 7)          port open at 2 of 8 ``host_clk`` edges of a     pass
                                       main reset, at all eight phases
every run, port check in reset         fails 7 of the 12 runs (``host_in_ready`` 1     pass
                                       while the ``clk`` logic is in reset)
=====================================  ==============================================  ==========

The mutant check then found mutant 23 (``u_host_link.main_active`` stuck at
1) alive, because the synchronizer is now cleared by the main reset itself.
``reset_phases`` now also checks that the port stays closed up to the second
``host_clk`` edge after the third ``clk`` edge after ``rst_n`` rises, as the
specification's Resets section gives. On a copy with ``main_active`` stuck at
1 it fails at 7 of its 8 release phases; at the eighth no ``host_clk`` edge
falls between the second and third ``clk`` edges, so no check at the ports
can see it. The unit benches of the parser and sequencer check
``step_start_next`` and a parameter packet that ends in the cycle before a
start.

Build
-----

All three runs come from one clone on 12 threads with an empty ``build/``.
``make bar_group-abstract`` at ``6202776`` built the partition (11:31 to
12:30). ``make signoff`` at ``1e58550``, which holds the RTL fixes, then built
the top with the partition's views (12:30 to 14:23) and judged both levels.
The commits after ``1e58550`` change no input of the layout but the third
repair round's edits (``d89ffce``).

==========================  ==========  =========
step                        minutes     done at
==========================  ==========  =========
partition to GDS            35          12:06
partition repair rounds     23          12:29
top to GDS                  59          13:29
top repair rounds           51          14:20
third round again (run 38)  28          15:49
==========================  ==========  =========

Partition run 36 equals run 34: every figure that ``runs/signoff.csv``
records is equal (setup +0.122 ns at ss, hold +0.062 ns at ff, 351,364 um2 of
cells, 19.9 mW), and sign-off passed.

Top sign-off and the third repair round
---------------------------------------

Run 37, the top as first built, failed sign-off in two checks besides the
record of figures:

::

    FAIL  electrical   slew/func/ss_100C_1v60: 19 pins over; worst wire24273/A 0.8308 ns (at most 0.75)
    FAIL  clocks       slew/func/tt_025C_1v80: 232.91 ps (at most 150),
                       u_coupling_ram1/engine_read_data[0]$_DFF_P_/CLK; 4 of 4983 pins over

The 19 pins are one net, from ``stator_current[43]$_DFF_P_`` (``sdfxtp_4``,
already the largest size) to ``u_bar_group3``, with twelve antenna diodes on
it. The third round's resize edit had logged it as having no larger size,
and its repair_design left it. The four clock pins belong to SRAM wrapper
registers: ``engine_read_data[0]`` of ``u_coupling_ram1`` sat 430 um from its
leaf buffer, whose net carried 193 fF, and the leaf's other register shared
the slow edge. At ss these pins read 0.298 to 0.353 ns, and tt reads 0.59 to
0.66 of ss on them, while no other register clock pin exceeds 0.193 ns.

``d89ffce`` gave the third round two edits. A driver left more than 0.05 ns
over the round's slew target gets a ``buf_8`` beside it that takes all its
loads. A register clock pin over 0.22 ns at ss moves to the nearest leaf net
within 150 um whose buffer clocks within 0.15 ns of its own, or else gets a
``clkbuf_4`` beside it, before the SRAM clock balance edit runs. Run 38 took
the four pins to 0.047 to 0.084 ns and passed the clock check, but its
sign-off read ``u_bar_group3/flux_data[38]`` at 0.786 ns: a partition output
has no larger size either, and the round had added a diode to its net.
``2e07ee1`` buffers each partition output over the target 5 um west of its
pin (five flux outputs of ``u_bar_group3``, 0.607 to 0.786 ns). Run 39 passed.
The round took 28 minutes each time.

Verdicts
--------

=====================  ================================================================
step                   result
=====================  ================================================================
``bar_group``          run 36: SIGNOFF PASS, 28 passed in ``make signoff``; at
                       ``d89ffce``, ``signoff run --release``: SIGNOFF PASS, 29 passed
                       (lock included); not applicable: frozen, macros, rebuilt,
                       levels, faults. Mutants 29 of 30, control 16 of 20, survivors
                       28, 91, 98, 105 and 110, as before.
``rotor_engine``       run 39 at ``2e07ee1``, ``signoff run --record``: SIGNOFF PASS,
                       30 passed; not applicable: frozen, rebuilt, faults, record.
                       Mutants 29 of 30, control 17 of 20, survivors 2, 90, 104 and
                       107, as before. ``signoff run --release`` at ``b416321`` passed
                       every check up to lvs; its drc had not ended when the release
                       landed, so it gave no verdict.
chains (own)           pass: chains 8 to 11 of 4,983 flops, chain 11 of 299
clock balance (own)    pass at slow and fast: every SRAM pin within 0.493 ns of its
                       capture registers (limit 0.5 ns), gate_capture within 0.508 ns
                       (limit 0.6 ns)
scan flush (own)       pass: 29,163 flops on chains
four-state reset       pass at both levels
(own)
flat timing (own)      pass: setup +0.122 ns (func, ss), hold +0.019 ns (ff); SRAM
                       reads +2.819 ns, SRAM inputs +0.185 ns hold, boundary +0.086 ns
                       hold
layout and floorplan   pass: spine 530.28 um, channels 25.00 um, SRAM drivers within
(own)                  25.7 um, read capture up to 1,025.7 um, drop 0.33% in sum, no
                       global route overflow
analog supply LVS      pass: VDDA and VSSA run only from their own south pins to
(own)                  gate_capture
=====================  ================================================================

Figures of the top
------------------

====================================  ===================  ===================
figure                                run 35 (1.0.1)       run 39
====================================  ===================  ===================
setup, func, ss                       +0.242 ns            +0.203 ns
hold, func, ff                        +0.048 ns            +0.019 ns
setup, shift, ss                      +1.413 ns            +0.795 ns
standard-cell area                    461,986 um2          461,850 um2
placed cells                          43,244               43,308
synthesized cells                     29,172               29,146
wire length                           2,834,600 um         2,767,496 um
power at tt, workload                 171.4 mW             171.0 mW
static drop, top                      0.32%                0.32%
port skew, func, ss                   0.412 ns             0.478 ns
====================================  ===================  ===================

The hold slack at ff fell by 29 ps, on paths from registers that the third
round's clock edits clock later or earlier. It still meets, with no hold
margin left beyond the flow's 0.05 ns target as the flow sees it.

Not run
-------

No ``make signoff`` from a clean checkout of the release commit was run; the
build above is one clone taken stage by stage, whose stage keys show which
inputs each stage read. The partition's figures equal run 34's, but its GDS
and netlists were not compared byte by byte with release 1.0.1's, whose build
was not kept on this machine. ``make formal`` was not run in full: the top's
seven proofs ran at ``5934b15`` and in CI, and the partition's ring proofs
were not run again, since the partition's RTL is unchanged.
