Closing rebuild
===============

Runs 28 and 29 tried a third repair round of the top on run 27's databases;
runs 30 (partition) and 31 (top) rebuilt both levels with it from a fresh
clone by one ``make signoff`` on 12 threads.

Third top round
---------------

``flow/rotor_engine/eco_edits.tcl`` makes the round's own edits before the
resizer, each against a class that run 27 left open:

* slew: a driver whose net is over 0.60 ns at the slow corner takes the
  smallest larger size of its family that meets it. repair_design had counted
  these nets and neither resized nor buffered them; the worst,
  ``u_flux_sum0/_643_``, an a2111oi_0, gave 2.42 ns into 19 fF. 38 drivers
  were resized (a2111oi_0 to a2111oi_4: 0.659 ns).
* hold at the partition inputs: flat timing read -0.006 ns where the top,
  through the partition view, read +0.051 ns. The 22 partition inputs whose
  hold slack at the top lay under the flow's margin plus 0.06 ns got a
  dlygate4sd1_1; each had over 10 ns of setup slack.
* SRAM clock pins: a pin ahead of the middle of its capture registers'
  arrivals gets clkbuf_2 cells in front of it, one at a time; five pins took
  1 to 4.
* clock slew (run 29 on): ``clkbuf_5_9__f_net24901_regs``, a clkbuf_16 with
  30 leaf buffers at 0.776 ns, gets a second clkbuf_16 on its input for the
  half of its loads on its side.

Run 28, the round on run 27's databases, left three faults, each fixed by a
commit before the rebuild:

* 14 opens (sign-off ``routing`` and ``lvs``): the nets that the edits made
  had no guides, since ``route_eco.tcl`` sources the edits before
  ``global_route -start_incremental``. ``6839660`` defers the edits into the
  incremental session (``flow/rotor_engine/eco_setup.tcl``).
* one antenna net, ``u_bar_group0/stator_current[1]``, whose wire the router
  had moved; five rounds of diodes left it. ``8dbea21`` buffers such pins
  after the diode rounds and routes them again.
* 30 clock-tree pins at 0.776 ns (above); ``6839660``.

Flat timing and the clock balance script refused run 28 on its opens.
Run 29 repeated the round with the three fixes on 6 threads: the top's
``signoff run`` passed 29 checks and failed ``electrical`` only on its stale
pending row; clock balance, flat timing, chains, layout, scan flush, reset
and analog LVS passed.

Run 30 and 31: make signoff
---------------------------

The clone started at ``8dbea21`` at 09:58 and was pulled to ``6839660``
during the partition's third round, before the top's rounds read
``eco_setup.tcl`` and ``eco_edits.tcl``, the only files that changed. make
ended at 12:53 (about 3 hours). Verdicts:

* ``bar_group``: SIGNOFF PASS, 28 checks.
* ``rotor_engine``: SIGNOFF FAIL, 29 checks passed, ``electrical`` failed only
  on ``pending/*``: "nothing fails under the pending row
  rotor_engine:electrical: remove the row". ``5d15f5b`` empties the pending
  list; ``signoff run --only electrical`` on the same databases then
  judged the electrical group: PASS, 19 of 19 items (SIGNOFF PARTIAL, as
  ``--only`` gives). The full run with the empty list has not been made.
* own scripts: chains, clock balance at both corners, scan flush, four-state
  reset, flat timing, layout and floorplan checks, analog supply LVS: all pass.

Worst slack in ns, setup / hold (sign-off, worst of data and output checks):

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

Before and after, by class
--------------------------

=====================  ===================================  ===================================
class                  runs 26 and 27                       runs 30 and 31
=====================  ===================================  ===================================
setup, sign-off        partition +0.122, top +0.241 ns      partition +0.122, top +0.242 ns
hold, sign-off         partition +0.062, top +0.051 ns      partition +0.062, top +0.048 ns
hold, flat             -0.006 ns                            +0.048 ns (boundary +0.078 ns)
slew, slow corner      top 73 pins up to 2.416 ns           none
load                   none                                 none
SRAM clock balance     4 pins up to 0.640 ns                all 12 within 0.5 ns
layout                 pass                                 pass
=====================  ===================================  ===================================

Outlines are unchanged: partition 1,138.50 x 582.08 um (26,691 cells), top
2,402.12 x 3,046.40 um (43,244 cells). Power at tt: 19.9 and 171.4 mW.

Sign-off of runs 30 and 31 with the empty pending list
------------------------------------------------------

On the databases of runs 30 and 31, at ``ce6c286`` (whose flow and
configuration equal ``6839660``'s but for the emptied pending list):

* ``signoff run signoff/rotor_engine.toml``: SIGNOFF PASS, 30 checks passed,
  not applicable: lock, frozen, rebuilt, faults (24 minutes). Its ``record``
  check passed 16 of 16 figures against ``signoff.csv``.
* ``signoff run signoff/bar_group.toml --release``: SIGNOFF PASS, 28 checks
  passed, not applicable: lock, frozen, macros, rebuilt, levels, faults
  (10 minutes).
* ``signoff run signoff/rotor_engine.toml --release``: SIGNOFF PASS, 30
  checks passed, not applicable: lock, frozen, rebuilt, faults (25 minutes).

The ``lock`` check is not applicable in a clone outside the project's
workspace, which has no locked copy to compare; ``signoff lock`` in the
workspace printed LOCK PASS (0 of 2 locked files missing or changed).
