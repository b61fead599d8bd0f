Release rebuild
===============

Runs 26 (partition) and 27 (top) rebuild both levels from a fresh clone with
an empty ``build/``, on 12 threads for every flow step, for release 1.0. The
RTL is that of ``b65e16b``; only the flow and the own scripts changed since
runs 24 and 25.

Changes before the rebuild
--------------------------

* ``dc6a583``: the partition's first repair round repairs slew and load with
  30% and 10% margins, and the top's placement hook cuts nets at 400 um,
  because run 24 left 5 partition and run 25 96 top slew misses, all on nets
  that antenna repair loaded with diodes after an unmargined repair.
* ``e953332``: after the top's tree, each ``clk`` register more than 0.3 ns
  before the mean gets a clock buffer per cluster of eight, in up to four
  rounds, because run 25's port skew was 0.948 ns on
  ``u_config_parser/param_vb[13]``.
* ``ee2f995``: an SRAM clock pin aims at the middle of its capture registers'
  earliest and latest arrival, because run 25 left SRAM clock pins 0.71 and
  0.83 ns from their farthest capture register.
* ``b4192a3``: flat timing measures the partition boundary by port group,
  since the specification's port budgets are per group.

The early-register step was first run on the partition's clock tree database
of this build, in a session of its own: 9 registers lay more than 0.3 ns
before the mean, 4 buffers went in, and the registers then lay -0.186 to
+0.274 ns about the mean. At a threshold of 0.1 ns the step took 70, 87, 46
and 2 buffers out again in its four rounds, so its undo path ran too.

Course of the build
-------------------

The build ran in one clone, pulled forward between attempts; each attempt
continued from the stages that had finished, as make's dependencies allowed.
Three attempts stopped or were stopped, and each fix is a commit of its own:

1. ``make bar_group-abstract`` at ``dc6a583`` took the partition through its
   base flow and two repair rounds in 47 minutes, with CI running beside it.
   ``make signoff`` then started the top at ``ee2f995``. A sign-off run of the
   partition in a folder of its own (without the synthesized netlist, which
   ``make signoff`` copies only at the end, so gate-level simulation, size and
   equivalence could not run) found no slew miss any more, but setup -0.004 ns
   on one endpoint::

      fail setup/func/ss_100C_1v60: -0.004359 ns (at least 0),
      g_row[1].u_second/factor_stage[6]$_DFF_P_/Q to
      g_row[1].u_second/lower_partial[25]$_DFF_P_/D; 1 of 12298 endpoints miss

   The flow's own extraction had read +0.07 ns on the same database. The top
   was stopped at global placement, because a change of the partition would
   change the views that it was built with.
2. ``2117c36`` adds a third partition round that extracts with the kit's rules
   at both corners, as the top's rounds do, and sizes cells only. Its timing
   before repair read -0.004 ns, as sign-off did; it resized 3 cells, swapped
   pins on 10, added 3 hold buffers and routed 31 nets again. The partition's
   sign-off, run again on the result in a folder of its own, passed all 20
   checks that could run, with setup +0.122 ns and hold +0.062 ns. The top's
   floorplan and placement were cleaned, and ``make signoff`` started again.
3. The top's detailed placement step stopped at once in the new long-net
   cut::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_saturation_ram/sram_driver23556/A' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net u_saturation_ram/net22344

   ``a730368`` runs the cut before the SRAM pin drivers are placed, and
   ``make signoff`` continued from that step.
4. The top's first repair round stopped in detailed route::

      [ERROR DRT-1231] Pin u_config_parser/active_word_bank\[16\].stored\[9\]$_DFF_PN0_/RESET_B does not have access point

   on a net that the round had not changed; neither that flop nor its
   neighbours had moved since the base route. ``a9f332c`` makes the top's
   rounds destroy every signal wire on that error and route once more on the
   kept guides, and ``make signoff`` continued from that round.
5. That reroute of all 39,816 signal nets started at 19,354 violations and
   stopped at 656 (594 shorts, 61 spacing, 1 cut short) after 64 iterations,
   unchanged over the last 56. The build was stopped in the second round.
   ``c8efab1`` destroys only the wires at the failing pin's instance (and, on
   a second stop at the same pin, those within 10 um), reading the pin's name
   from the round's log, and ``make signoff`` continued from the first round.
   It ended with the same 656 violations, from 2,348 at the first iteration,
   so the count did not follow what had been destroyed: the router keeps state
   from the stopped run. The build was stopped again.
6. ``59e95d6`` ends the session at DRT-1231 with the pin in the round's free
   list, and the Makefile runs the round again from its start, which destroys
   the wires at the listed pins' instances (6 nets for the pin above) before
   anything else. The second session's detailed route went from 1,692
   violations to none in five iterations.

Partition, run 26
-----------------

=====================  ===========================================================
stage                  result
=====================  ===========================================================
base flow              setup +0.11 ns in the flow's own report, 11 slew misses;
                       detailed route ended with no violation
first round            112 slew misses found with the 30% margin; 100 cells
                       resized and 8 buffers added, 12 cells upsized for setup,
                       8 hold buffers, 497 nets routed again, 10 antenna
                       misses repaired
second round           sizing and pin swaps only (10 cells, 24 swaps), 60 nets
                       routed again
third round            on the kit's extraction: -0.004 ns before, 3 cells
                       upsized, 10 pin swaps, 3 hold buffers, 31 nets routed
                       again, 2 antenna misses repaired
sign-off               SIGNOFF PASS, 28 checks passed
=====================  ===========================================================

The partition took 47 minutes to its second round (CI ran beside it) and 7
minutes for the third.

Top, run 27
-----------

Placement cut 1,007 long wires and fixed 197 slew and 6 load misses with
1,218 buffers in 1,028 nets, before the SRAM pin drivers went in (85 at
address and mask pins, 113 at data outputs). The flow's own report read
+0.445 ns of setup after placement and +0.176 ns after the tree. The clock
step took 17 small clock gates to register leaves, moved 21 registers off
upper tree levels and put 206 clock buffers before 483 registers that were
more than 0.3 ns early; the registers then lay -0.302 to +0.852 ns about the
mean. Global route had no overflow. Antenna repair found 1,044 violations and
put in 3,123 diodes in five passes, and 163 more in detailed route (run 25:
1,836), so cutting long nets did not reduce the diodes. The base flow took 62
minutes, 21 of them in global placement and 18 in detailed route.

The first repair round read -0.396 ns of setup before repair on the kit's
extraction, on a ``scan_en`` path that only the flow's SDC times; it fixed
129 slew misses with the 20% margin (87 cells resized, 13 buffers), upsized
14 cells and added 32 hold buffers, and routed 305 nets again. The second
round read +0.197 ns and +0.051 ns before repair, fixed 38 slew misses and
routed 17 nets again, both without a detailed route violation.

Sign-off
--------

``make signoff`` at ``59e95d6`` (its last attempt started at 06:16 and ended
at 07:20, with make's exit status 2 because steps failed) ran the command at
both levels and the own scripts:

* ``bar_group``: **SIGNOFF PASS**, 28 checks passed (the partition's figures
  had been recorded by an earlier release of this design and still lay
  within 2%).
* ``rotor_engine``: SIGNOFF FAIL, 28 checks passed, ``clocks`` failed only on
  its pending row (port skew now passes, so the row had nothing under it),
  ``electrical`` open. Its figures had been recorded beforehand by
  ``signoff run --only size,placement,routing,power,parasitics,slack,electrical,clocks,exceptions,bench --record``
  on the same databases, so ``record`` passed.
* The command was run again on the top, on the same databases, after
  ``c60cd56`` removed the clocks row (``signoff run signoff/rotor_engine.toml``
  in a folder of its own): **SIGNOFF OPEN**, 29 checks passed, ``electrical``
  open (73 slow-corner slew pins, see the pending list), ``record``, ``levels``
  and ``drc`` passed.

Own scripts in the same run:

========================  ======  =============================================================
script                    result  figures
========================  ======  =============================================================
chain check, partition    pass    chains 0 and 1: 3,023 and 3,022 flops, 6,045 of 6,045 on a
                                  chain
chain check, top          fail    chain 10 called broken: its last flop reaches ``scan_out[10]``
                                  through 13 buffers, beyond the check's search of 12;
                                  ``e4b7fcf`` searches 64, and the check then passes on the same
                                  database (1,562, 1,561, 1,561 and 299 flops)
clock balance, slow       fail    4 of 12 SRAM clock pins over 0.5 ns, up to 0.640 ns (clk0 of
                                  ``u_coupling_ram2``); ``gate_capture`` 0.294 ns of 0.6 ns
clock balance, fast       pass
scan flush                pass    29,163 flops on chains at the top, both levels pass
four-state reset          pass    both levels
flat timing               fail    hold -0.006 ns at ff, both modes, one coupling input of
                                  ``u_bar_group0``; all else met (below)
layout and floorplan      fail    the top's floorplan check counted 125 scan enables off
                                  ``scan_en``: their trees are up to 21 buffers deep and its
                                  search stopped at 20; searching 64 (``99d8cb7``),
                                  all five checks pass on the same databases
analog supply LVS         pass    ``runs/lvs_analog_supplies.txt``
========================  ======  =============================================================

Flat timing of both netlists with their extracted parasitics, worst slack in
ns (setup / hold):

=====  ============  ===============  ================  ================  ===============
mode   corner        whole design     gate_capture      SRAM inputs       boundary
=====  ============  ===============  ================  ================  ===============
func   ss_100C_1v60  +0.122 / +0.237  +0.554 / +1.669   +8.623 / +0.610   +0.892 / +0.237
func   ff_n40C_1v95  +4.712 / -0.006  +8.553 / +0.095   +11.486 / +0.217  +9.268 / -0.006
shift  ss_100C_1v60  +1.413 / +0.237  +27.221 / +1.669  +35.290 / +0.610  +2.756 / +0.237
shift  ff_n40C_1v95  +9.590 / -0.006  +35.220 / +0.095  +38.153 / +0.217  +9.590 / -0.006
=====  ============  ===============  ================  ================  ===============

The boundary by port group, setup / hold in ns, beside the partition's budgets:

=================  ========  ================  ================
ports              budget    func ss           func ff
=================  ========  ================  ================
``coupling_*``     4.0 ns    +6.395 / +0.237   +10.834 / -0.006
``stator_*``,      5.0 ns    +3.327 / +1.992   +9.951 / +0.600
``factor_*``
``rst_n``          5.0 ns    +2.755 / +4.342   +9.460 / +1.496
``flux_*``         6.0 ns    +0.892 / +1.916   +9.268 / +0.551
``scan_*``         6.0 ns    +4.310 / +2.091   +9.373 / +0.685
=================  ========  ================  ================

The partitions' registers are clocked from -2.575 to +2.113 ns about the top
registers at the other end of their boundary paths at ss: the routed tree
reaches the partitions' clock pins at 3.485, 3.060, 2.581 and 1.757 ns (north
to south), because the clock net repair buffers the long wires to them after
they were attached. The hold miss lies where the northern partition's
registers are latest.

Before and after, by class
--------------------------

=====================  =====================================  =====================================
class                  runs 24 and 25                         runs 26 and 27
=====================  =====================================  =====================================
setup, sign-off        partition +0.106, top +0.182 ns        partition +0.122, top +0.241 ns
hold, sign-off         partition +0.061, top +0.052 ns        partition +0.062, top +0.051 ns
hold, flat             +0.007 ns                              -0.006 ns (open)
slew, slow corner      partition 5 pins up to 0.794 ns,       partition none, top 73 pins up to
                       top 96 pins up to 2.256 ns             2.416 ns (open)
load                   top 3 pins up to 212.4 fF              none
clock slew at tt       top 111 ps                             partition 132 ps, top 138 ps
port skew              top 0.948 ns (2 registers)             top 0.418 ns
SRAM clock balance     3 pins up to 1.202 ns                  4 pins up to 0.640 ns (open)
layout                 pass                                   pass
=====================  =====================================  =====================================

Build time
----------

On 12 threads: the partition's base flow and two rounds took 47 minutes
with CI beside it, its third round 7; the top's base flow about 62 minutes
(21 in global placement, 18 in detailed route) and its two repair rounds 22
minutes with one DRT-1231 retry; the hand-off views 2 minutes; the sign-off
of both levels and the own scripts 40 minutes. A clean ``make signoff``
therefore takes about 3 hours.
