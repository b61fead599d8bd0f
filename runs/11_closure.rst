Closure rebuild
===============

Runs 23 to 25 rebuild both levels once more from a clean checkout, after
three RTL changes and a set of flow changes that each answer a class of
violation of runs 18 and 22. The rebuild runs in a fresh clone with an empty
``build/``, on 12 threads for every flow step.

RTL changes
-----------

==========  ==========================================  ==========================================
commit      change                                      reason
==========  ==========================================  ==========================================
d45afed     clock gates of the state bank's current     gate-level simulation of run 22 failed 9
            rings, the drive history's previous         tests on one seed: with the reset
            linkage and the parameter words open while  synchronizer starting asserted these
            reset is asserted                           registers never saw a reset edge
26e689d     checksum compared with the negated running  setup -0.113 ns from the host FIFO read
            sum                                         pointer through the 32-bit checksum
                                                        adder into the parameter word gate
                                                        enables
b65e16b     C at 2^-20, K at 2^-14, G at 2^-12 and the  review row R20: the formats could not
            drive operand at 2^-17, a low-leakage       carry a machine with a leakage
            machine and its bench case                  coefficient of 0.07
==========  ==========================================  ==========================================

A search of the RTL for other clock-gated groups with an asynchronous reset
found none. The coupling buffer, the factor words, the drive queue and the
scratch rings behind gates have no reset.

Flow changes
------------

* Partition: repair with 30% slew and 10% load margins, and cut nets into
  pieces of at most 400 um after placement (``flow/bar_group/eco.tcl``),
  because run 18's antenna repair put 605 diodes on 229 nets whose load then
  broke the slew limit.
* Top: a second repair round on a fresh extraction of the first round's
  result, a buffer beside each SRAM data output whose loads lie more than
  60 um away, SRAM clock pins balanced against their capture registers, gated
  groups of more than eight registers split into clusters of at most ten, and
  registers moved off trunk nets of the tree.
* Both: the placement hooks apply the platform's dont-use list, and every flow
  step runs on 12 threads.

Trials on run 22's databases
----------------------------

Each idea was tried on run 22's data before the rebuild.

*Repair on global-route parasitics.* A pass that reran ``repair_design``
inside the repair round on ``estimate_parasitics -global_routing`` stopped at
once::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_config_parser/place14783/X' and net 'u_config_parser/net14782' at grid
   (948750, 969450): found route to 1 pins, expected 12

The incremental global route holds routes only for the nets that it routed
again, so this pass was dropped, and the second round repairs on a new
extraction instead.

*SRAM clock pins.* The clock step was run four times from run 22's placement
(``make do-4_1_cts`` in a scratch variant). The table gives the coupling
SRAMs' ``clk0`` arrival after the clock net repair, against the mean arrival of
the registers that capture its read data, at the slow corner on placement
estimates.

=================  ==============  =====================  ==========================
SRAM clk0          run 22 (fixed   leaf of the capture    nearest leaf, climbing
                   level)          registers, climbing    again after the repair
=================  ==============  =====================  ==========================
u_coupling_ram0    5.012           5.527 (+0.51)          5.012 (+0.11)
u_coupling_ram1    5.401           5.085 (+0.34)          4.795 (0.00)
u_coupling_ram2    4.999           5.261 (+0.48)          4.968 (-0.05)
u_coupling_ram3    5.422           4.842 (+0.04)          4.814 (-0.08)
=================  ==============  =====================  ==========================

A buffer placed beside the pin but fed from a leaf far from it gets a long
wire, which the clock net repair buffers, so the pin must be judged after
that repair.

*Layout check.* On run 22's routed top the revised macro routing check finds
no shape in an obstructed area or over ``gate_capture``, 5,780 pin access
shapes and 163 shapes on open layers at the outlines' rims, where the views
have no obstruction (the partition abstract obstructs 0.835 to 576.63 um of its
582.08 um height, for example).

Partition, runs 23 and 24
-------------------------

Run 23 stopped in global route::

   [ERROR GRT-0029] Pin wire7785/X does not have geometries below the max
   routing layer (met4).

The new ``repair_design`` in the placement hook had buffered a long net with
``sky130_fd_sc_hd__probe_p_8``, whose output pin lies on met5, because the
hook's session did not apply the platform's dont-use list. Run 24 applies it
and restarts from the resized placement. Cutting long nets found 96 of them,
and antenna repair then needed 439 diodes on 259 nets, against 605 on 229 in
run 18.

The detailed router's stop in ``GuideProcessor::genGuides`` in an earlier
repair round (run 18's trial with a 30% slew margin) was not traced to its
cause. The rebuild avoids it by repairing slew before routing, so that the
repair rounds size only a few cells.

Top, run 25
-----------

The top was placed and routed at commit ``7e4df76``, and its second repair
round and everything after it ran at ``2693989``, because the first attempt of
that round stopped at once::

   cp: cannot stat 'build/rotor_engine/results/sky130hd/rotor_engine/eco1/6_final.sdc': No such file or directory

The flow's final report writes no ``6_final.sdc``, so the round now takes the
first round's ``6_1_fill.sdc``, as the partition's second round already did.
Nothing before that round ran again.

Placement closed with +0.323 ns of setup at the slow corner in the flow's own
report (run 22: -0.41 ns), and global route had no overflow. Antenna repair
found 1,188 nets, against 1,140 in run 22, and put in 1,836 diodes against
4,409.

The SRAM clock step found no capture registers for ``clk0`` of
``u_coupling_ram3`` and ``u_saturation_ram``, whose read data reaches its
registers through five and six wire buffers, beyond the search's depth of
four. Those two pins fell back to the parent of the nearest leaf::

   [INFO FLW-0947] u_coupling_ram3/u_sram/clk0 clock arrival 5.534 ns after clock net repair, target 1.014 ns
   [INFO FLW-0947] u_saturation_ram/u_sram/clk0 clock arrival 5.094 ns after clock net repair, target 1.014 ns

Commit ``891a97f`` follows eight buffers, as the clock balance check does. It
came after run 25's clock step, which was not run again.

The flow's own timing of the repair rounds includes a path that sign-off
never times: ``scan_en``, free in the flow's functional constraints, into
every scan flop. The first round's hold repair put a 2.4 ns delay cell on it,
and the second round started at -0.644 ns on that path alone. In sign-off's
functional mode ``scan_en`` is held at 0, and in shift mode the period is
40 ns.

Sign-off of runs 24 and 25
--------------------------

``make signoff`` ran in the clean clone at ``2ef740e``. Its first sign-off
attempts stopped on orchestration faults that the later commits fixed:
``build/LEVEL/synth.v`` was never copied, so size, equivalence and
gate-level checks had no synthesized netlist, and running both levels side by
side left the top's LVS without the partition's verdict::

   error inside/bar_group: nothing shows that this macro is clean

Verdicts of the last attempt:

* ``bar_group`` (run 24): SIGNOFF FAIL, 26 checks pass; ``record`` fails on
  ``excepted_endpoints`` (4,228 against 4,218 recorded for run 18, from the
  RTL changes), and ``electrical`` is open on 5 slow-corner slew pins up to
  0.794 ns. Gate-level simulation, equivalence, DRC, LVS and the outline goal
  pass. The figures were then recorded with ``--record --only`` (bench, size,
  placement, slack, power, exceptions, routing).
* ``rotor_engine`` (run 25): SIGNOFF FAIL, 26 checks pass, among them setup
  and hold in every mode and corner, gate-level simulation on every seed,
  DRC, LVS, antennas, IR drop and both outline goals. ``levels`` fails because
  the partition's report says FAIL (its record row), ``record`` fails because
  setup moved from -0.113 to +0.182 ns and the excepted endpoints from 5,180 to
  5,202 (not yet recorded), and ``electrical`` and ``clocks`` are open.

=================================  ============================  ============================
class (top unless named)           run 22 after its round        run 25 after two rounds
=================================  ============================  ============================
setup, func, ss                    -0.113 ns (2 endpoints)       +0.182 ns
setup, shift, ss                   +0.399 ns                     +1.878 ns
hold, ff                           +0.048 ns                     +0.052 ns
partition setup / hold             +0.035 / +0.033 ns            +0.106 / +0.061 ns
slew, ss                           238 pins, up to 2.592 ns      96 pins, up to 2.256 ns
load, ss                           10 pins, up to 140 fF         3 pins, up to 212.4 fF
partition slew, ss                 38 pins, up to 0.914 ns       5 pins, up to 0.794 ns
clock slew, tt                     196 ps on 29 pins             111 ps, passes
port skew, ss                      passes                        0.948 ns on 2 of 327
gate-level simulation              9 tests fail on 1 seed        passes
SRAM clock balance, ss (own)       3 pins, up to 0.861 ns        3 pins, up to 1.202 ns
flat timing (own)                  setup -0.113 ns               passes (+0.106 / +0.007 ns)
macro routing (own)                163 shapes unsorted           passes, 163 on open layers
=================================  ============================  ============================

The own scripts of ``scripts/signoff_all.sh`` pass except the slow-corner
SRAM clock balance: chains, scan flush, four-state reset simulation, flat
timing in both modes at both corners, layout and floorplan checks, the drop
split (0.01% and 0.32%, 0.33% together) and the analog supply excerpt.

The SRAM clock balance measures the farthest capture register, and on these
coupling SRAMs the read-back registers are spread over several leaves, so
balancing the pin to their mean still leaves 0.7 to 1.2 ns to the farthest.
The port skew miss is a parameter register (``param_vb[13]``) clocked 0.95 ns
before the mean, which was not traced within this run. The remaining slew
misses sit on nets that antenna repair loaded with diodes after the last
repair.
