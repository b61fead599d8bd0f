Release build
=============

Runs 32 (partition) and 33 (top) are the release build of 1.0. They come
from one ``make signoff`` in a fresh clone of ``ce6c286``, on 12 threads,
with an empty ``build/`` and no pull or stage marked current by hand:

::

    git clone <repository> rotor && cd rotor && make signoff

make started at 14:55 and ended at 18:07 with exit 0, in 192 minutes. The
partition's views were written at 15:54, the top's hand-off views at 17:28,
and the rest was sign-off and the own scripts. Other runs shared the machine
for part of that time.

Verdicts
--------

``scripts/signoff_all.sh`` ended with "signoff: every step passed":

=====================  ================================================================
step                   result
=====================  ================================================================
``bar_group``          SIGNOFF PASS, 28 passed; not applicable: lock, frozen, macros,
                       rebuilt, levels, faults
``rotor_engine``       SIGNOFF PASS, 30 passed; not applicable: lock, frozen, rebuilt,
                       faults
chains (own)           pass: chains 0 and 1 of 3,023 and 3,022 flops, chains 8 to 10
                       of 1,562, 1,561 and 1,561, chain 11 of 299
clock balance (own)    pass at slow and fast: every SRAM pin within 0.416 ns of its
                       capture registers (limit 0.5 ns), gate_capture within 0.292 ns
                       (limit 0.6 ns)
scan flush (own)       pass: 29,163 of 29,163 flops on chains
four-state reset       pass at both levels
(own)
flat timing (own)      pass: see below
layout and floorplan   pass: floorplan, layout (macro routing, channels, SRAM drivers
(own)                  within 19.2 um), drop 0.33% in sum, congestion without overflow
analog supply LVS      pass: VDDA and VSSA run only from their own south pins to
(own)                  gate_capture
=====================  ================================================================

The ``lock`` check is not applicable in a clone outside the project's
workspace; ``signoff lock`` in the workspace printed LOCK PASS.

Both levels repeat runs 30 and 31 exactly: every figure of both reports is
equal, and the hand-off netlists, Liberty and LEF are equal byte for byte,
with the SPEF equal but for its date line.

Release runs
------------

At ``46ee81a``, which adds the ``factors``, ``reverse`` and ``ladder`` bench
cases and changes no input of the layout, ``signoff run --release`` judged
the release databases at each level. Its bench, gate-level simulation and
mutant checks ran the new cases on the release netlists:

=====================  ================================================================
level                  verdict
=====================  ================================================================
``bar_group``          SIGNOFF PASS, 28 passed; not applicable: lock, frozen, macros,
                       rebuilt, levels, faults (10 minutes)
``rotor_engine``       SIGNOFF PASS, 30 passed; not applicable: lock, frozen, rebuilt,
                       faults (24 minutes)
=====================  ================================================================

Figures
-------

Worst slack in ns, setup / hold, from sign-off and (flat) from
``scripts/flat_timing.sh``:

=========  ===========  ================  ================  ================
level      mode         ss                tt                ff
=========  ===========  ================  ================  ================
partition  func         +0.122 / +0.413   +4.951 / +0.144   +5.852 / +0.062
partition  shift        +8.352 / +0.413   +10.561 / +0.144  +11.473 / +0.062
top        func         +0.242 / +0.380   +3.836 / +0.125   +4.712 / +0.048
top        shift        +1.413 / +0.332   +7.546 / +0.112   +9.914 / +0.048
flat       func         +0.122 / +0.380                     +4.712 / +0.048
flat       shift        +1.413 / +0.380                     +9.587 / +0.048
=========  ===========  ================  ================  ================

Flat timing at ff: gate_capture interface hold +0.095 ns, SRAM inputs
+0.192 ns, partition boundary +0.078 ns. At ss the SRAM read paths keep
+2.877 ns of their half cycle.

=========================  =========================  ============================
figure                     ``bar_group``              ``rotor_engine``
=========================  =========================  ============================
die                        1,138.50 x 582.08 um       2,402.12 x 3,046.40 um
core                       1,118.26 x 560.32 um       2,381.88 x 3,024.64 um
placed cells               26,691                     43,244 (111,378 with the
                                                      partitions)
utilization (sign-off)     57.8%                      66.6%
power at tt, workload      19.9 mW                    171.4 mW with the macros
static drop                0.013%                     0.321%
clock slew at tt           132 ps                     138 ps (limit 150 ps)
port skew at ss, func      0.228 ns (limit 0.3 ns)    0.412 ns (limit 0.5 ns)
=========================  =========================  ============================

Not run: ``signoff run --record``, since the ``record`` check passed 16 of 16
figures against ``signoff.csv`` (partition run 24, top run 27) at both levels.
