Release 1.0.3 build
===================

Release 1.0.3 protects the top's gates on partition outputs against the
antenna effect and lays the top out again. Partition run 40 and top runs 41
and 42 are its build, all from one clone with an empty ``build/`` on 12
threads. The RTL, the constraints and the partition's layout inputs are those
of release 1.0.2.

Fault and fix
-------------

A measurement of release 1.0.2's merged GDS, with the metal and gates inside
the macros, found one net over the technology LEF's limit:
``u_flux_sum0/place21004/A`` on ``flux_data[237]``, a partition output, with
a met3 side-area ratio of 665 against 400. The partition's driver joins its
output wire only on met4, so its diffusion does not protect the met3 below.
The partition's abstract states no metal, so ``check_antennas`` at the top
counted the top's wires alone and passed the net.

The top's global route stage now puts a ``diode_2`` beside every standard
cell that a partition output drives, before its antenna repair
(``flow/rotor_engine/partition_diodes.tcl``), and each repair round does the
same for the cells that its repairs add. A diode beside the gate is joined to
it on the lowest layers, so it protects the whole wire, the partition's share
included.

::

    [INFO FLW-0964] 290 diodes beside cells that partitions drive
    [INFO FLW-0965] Partition diodes lie within 5.52 um of a gate on their net

The three repair rounds added 11, 0 and 8 more. Every input pin of the
partition abstract, the SRAM copies and ``gate_capture`` already carried an
``ANTENNAGATEAREA``, so nets into the macros were already judged.

The project's own check, ``scripts/antenna_gds.py`` (``make antenna-gds``),
measures the same partial ratios on the merged GDS, and is described in the
integration notes, Antenna ratios across macro edges. On its cases it fails
every bad layout with the expected ratio and passes the good ones. On the
partition's GDS its figures agree with ``check_antennas`` within 0.05.

Port skew
---------

The top as first built, run 41, passed every check of ``signoff run
--release`` but one:

::

    FAIL  clocks       15 of 16 items passed, 346 s
            fail port_skew/func/ss_100C_1v60/clk: 0.51606 ns (at most 0.5),
            u_mech_model/rotor_flux_alpha[0]$_DFFE_PN0P_/CLK at 5.907, mean 5.391;
            2 of 325 port registers over

The two registers are the last flops of chain 8 and of another chain, which
drive ``scan_out`` ports, ``u_mech_model/rotor_flux_alpha[0]`` and
``u_stator_model/current_alpha[1]`` (both +0.516 ns). Run 39 had kept every
port register within 0.478 ns. The diodes change the routes of the repair
rounds, and the leaves of these two registers came out later. ``f8ddd27``
gives the third round a seventh edit: a register at a port of ``clk`` more
than 0.42 ns off the mean (the round's arrivals carry the 5% late derate)
moves to the leaf net within 300 um that brings it nearest the mean. On the
second round's result it moved four registers:

::

    ECO edits: port register u_mech_model/rotor_flux_alpha[0]$_DFFE_PN0P_ at +0.545 ns
      from the mean moves from clknet_leaf_317_net24517_regs to clknet_leaf_342_net24517_regs, +0.051 ns
    ECO edits: port register u_stator_model/current_alpha[1]$_DFFE_PN0P_ at +0.545 ns
      from the mean moves from clknet_leaf_317_net24517_regs to clknet_leaf_342_net24517_regs, +0.051 ns

Only the third round was run again, on a copy of run 41's second round, which
gave run 42.

Verdicts
--------

=====================  ================================================================
step                   result
=====================  ================================================================
``bar_group``          run 40 at ``38030ab``, ``signoff run --release``: SIGNOFF PASS,
                       29 passed; not applicable: frozen, macros, rebuilt, levels,
                       faults. Every figure equals run 36's.
``rotor_engine``       run 41 at ``38030ab``, ``signoff run --release``: SIGNOFF FAIL,
                       30 passed, failed: clocks (port skew above)
``rotor_engine``       run 42 at ``f8ddd27``, ``signoff run --release``: SIGNOFF PASS,
                       31 passed; not applicable: frozen, rebuilt, faults. Mutants 29
                       of 30, control 17 of 20, as before. The record check passed
                       against ``runs/signoff.csv``, which is therefore not written
                       again.
antenna ratios on the  run 40 partition: 0 violations (125 s); run 42 top: 0 (1,094 s);
merged GDS (own)       run 41 top: 0. Pin-purpose metal is joined as metal.
=====================  ================================================================

Figures
-------

Figures of ``signoff run`` (slack in ns, setup / hold):

==============================  ==================  ==================
figure                          run 41              run 42
==============================  ==================  ==================
func ss                         +0.211 / +0.245     +0.208 / +0.248
func tt                         +3.815 / +0.072     +3.795 / +0.074
func ff                         +4.694 / +0.010     +4.694 / +0.011
port skew, func ss (limit 0.5)  0.516               0.457
cells                           43,497              43,498
cell area (um2)                 462,282             462,292
power at tt (mW)                171.0               171.0
==============================  ==================  ==================

Run 39 of release 1.0.2 read setup +0.203 ns at func ss, hold +0.019 ns at ff, port skew
0.478 ns, and 43,308 cells. The top's hold slack at ff fell from +0.019 to
+0.011 ns, and the cause of the 8 ps was not traced.

Not run or still open
---------------------

The own scripts ran one by one on run 40 and run 42, not through
``scripts/signoff_all.sh``: chains, clock balance (SRAM pins within 0.488 ns
of their capture registers at ss), scan flush, four-state reset, flat timing
(hold +0.011 ns at ff, boundary +0.083 ns), layout and floorplan checks,
analog supply LVS, worst paths and the SRAM budget all passed. CI (``.ci/run``
on a clean clone with an empty ``HOME``) passed at ``d483b07``.

Not fixed here: the partition's met3 pins reach 0.46 um beyond its drawn
wires on pin purpose alone, and on drawing alone each of run 41's 728
partition pin connections is open (integration notes, Antenna ratios across
macro edges). Sign-off's DRC and LVS count pin shapes as metal, the kit's
KLayout LVS deck does not. The top's hand-off LEF carries no antenna values.
The cause of the 8 ps of hold lost at ff was not traced.
