Release 1.0.1 build
===================

Runs 34 (partition) and 35 (top) are the release build of 1.0.1. They come
from one ``make signoff`` in a fresh clone of ``3f3e58b``, on 12 threads,
with an empty ``build/`` and no pull or stage marked current by hand:

::

    git clone <repository> rotor && cd rotor && make signoff

``3f3e58b`` has the layout inputs of release 1.0 (``ce6c286``) and the stage
keys of ``runs/16_stage_keys.rst``, which call the same ORFS steps with the
same settings. make started at 00:49 and ended at 04:05 with exit 0, in 196
minutes. The views of both levels were written at 03:30, and the rest was
sign-off and the own scripts. Formal proofs, bench and mutant runs and the ``--record``
runs on the databases of release 1.0 shared the machine for most of that
time.

=========================  ==========  ==========================================
step                       minutes     done at
=========================  ==========  ==========================================
partition to GDS           42          01:31
partition repair rounds    23          01:54, with its abstract
top to GDS                 61          02:55
top repair rounds          33          03:28
hand-off views             2           03:30
=========================  ==========  ==========================================

``make signoff`` from a clean checkout of ``55e52e7``, run alone on another
machine of the same kind, took 316 minutes, and release 1.0's (runs 32 and
33) took 192 here. The cause of that difference was not traced.

Equal to release 1.0
--------------------

Every result of runs 34 and 35 equals that of runs 32 and 33:

* the synthesized netlists and each level's final netlist, byte for byte;
* the hand-off LEF, Liberty at three corners and netlists with and without
  supply pins, byte for byte;
* the hand-off SPEF at three corners, but for its date line;
* the hand-off GDS of both levels, record for record but for the dates of
  the library and its cells (3,675,640 records for the partition and
  13,763,069 for the top);
* every figure of both sign-off reports.

Verdicts
--------

``scripts/signoff_all.sh`` ended with "signoff: every step passed":

=====================  ================================================================
step                   result
=====================  ================================================================
``bar_group``          SIGNOFF PASS, 28 passed; not applicable: lock, frozen, macros,
                       rebuilt, levels, faults; record 16 of 16 within 2% of runs 32
``rotor_engine``       SIGNOFF PASS, 30 passed; not applicable: lock, frozen, rebuilt,
                       faults; record 16 of 16 within 2% of run 33
chains (own)           pass: chains 0 and 1 of 3,023 and 3,022 flops, chains 8 to 11
                       of 4,983 flops in all
clock balance (own)    pass at slow and fast: every SRAM pin within 0.416 ns of its
                       capture registers (limit 0.5 ns), gate_capture within 0.292 ns
                       (limit 0.6 ns)
scan flush (own)       pass: 29,163 of 29,163 flops on chains
four-state reset       pass at both levels
(own)
flat timing (own)      pass, with the figures of release 1.0
layout and floorplan   pass: floorplan, layout, drop and congestion
(own)
analog supply LVS      pass: VDDA and VSSA run only from their own south pins to
(own)                  gate_capture
=====================  ================================================================

The ``lock`` check is not applicable in a clone outside the project's
workspace; ``signoff lock`` in the workspace printed LOCK PASS.

Release runs
------------

At ``343a66e``, the release commit, ``signoff run --release`` judged the
release databases at each level from a fresh clone whose ``build/`` was the
release build. It adds the ``nu0``, ``nl1`` and ``a0`` cases and the
corrected SRAM hold derate of ``constraints/rotor_engine_sram_hold.sdc`` to
what ``make signoff`` judged, and changes no input of the layout:

=====================  ================================================================
level                  verdict
=====================  ================================================================
``bar_group``          SIGNOFF PASS, 28 passed; not applicable: lock, frozen, macros,
                       rebuilt, levels, faults (10 minutes). Mutants 29 of 30, control
                       16 of 20; survivors 28, 91, 98, 105 and 110.
``rotor_engine``       SIGNOFF PASS, 30 passed; not applicable: lock, frozen, rebuilt,
                       faults (24 minutes). Mutants 29 of 30, control 17 of 20;
                       survivors 2, 90, 104 and 107.
=====================  ================================================================

Every survivor but the three ring enables of the partition (98, 105 and 110)
is proved equivalent in ``formal/`` (``doc/specification.rst``, Testbench and
mutants). Sign-off's own proof stops after about a minute, so its check still
counts them.

On the same databases, ``scripts/flat_timing.sh`` of ``8926ce8``, whose
scripts and constraints the release commit keeps, passed with the corrected
derate. The SRAM inputs' hold at ff went from +0.192 ns to
+0.187 ns, and every other figure stayed:

=========  ===========  ================  ================
level      mode         ss                ff
=========  ===========  ================  ================
flat       func         +0.122 / +0.380   +4.712 / +0.048
flat       shift        +1.413 / +0.380   +9.587 / +0.048
=========  ===========  ================  ================

Formal runs
-----------

At ``60d5fff``, ``formal/run.sh rotor_engine`` gave every expected result
for its 7 proofs and their bad cases in 3 minutes. ``8926ce8`` changed only
how the runners read a missing status and when the partition's mutated copies
are written, and at that commit, whose proofs the release commit keeps, on
the partition ``bar_group_control``,
``drive_advance_helpers``, ``drive_advance``, ``drive_advance_bad``,
``current_ring1_helpers`` and ``current_ring1`` gave theirs in 23 minutes,
and the coupling count tasks in 23 seconds. ``current_ring1_bad`` timed out
after 1,202 seconds without a verdict, which the runner counts as a miss, so
the current ring's proof stays open with the two scratch rings, which were
not run again.
