# Rotor engine

The rotor engine is a deep-bar induction-machine rotor solver for a motor-emulation tester ASIC, in sky130 (sky130_fd_sc_hd cells and the kit's SRAMs) at 75 MHz. Every 150 cycles it advances one emulated machine by a 2.0 us model step: it converts the inverter's gate timestamps into volt-seconds, solves the stator with its transient inductance, solves the 28 rotor bars as ladders of four radial segments in four hardened `bar_group` partitions, sums their flux, updates torque, speed and angle, and sends a 64-bit word of phase currents, speed and torque to the DAC interface. A host loads tables, factors and parameters over an in-band packet link on its own clock.

<img src="runs/rotor_engine_route.png" width="280" alt="Routed top level, run 42">

## Release 1.0.3

Release 1.0.3 protects the top's gates on partition outputs against the antenna effect and lays the top out again. The partition's abstract states none of the metal inside the partition, so sign-off's antenna check judged such a gate by the top's wires alone, and a measurement of release 1.0.2's merged GDS found `u_flux_sum0/place21004/A` at a met3 ratio of 665 against 400. The top's global route stage and each repair round now put a diode beside every cell that a partition output drives (`flow/rotor_engine/partition_diodes.tcl`). The new own check `scripts/antenna_gds.py` (`make antenna-gds`) measures the antenna ratios on the merged GDS with the macros' contents, and finds no violation at either level. The diodes moved two port registers over sign-off's 0.5 ns port skew limit, which a new edit of the third repair round mends (`runs/19_release.rst`). The RTL, constraints and partition layout inputs are those of release 1.0.2, and partition run 40 repeats run 36. Figures come from runs 40 and 42, built from `f8ddd27`; own checks are marked (own).

| target | limit | measured | run |
| --- | --- | --- | --- |
| model step | at most 150 cycles | 134 cycles (`step_cycles`) | 40, 42 |
| bench on RTL and on both final netlists | all pass | top 12 runs, partition 10 runs, all pass on RTL and in gate-level simulation | 40, 42 |
| partition setup / hold, func | no negative slack | ss +0.122 / +0.413, tt +4.951 / +0.144, ff +5.852 / +0.062 ns | 40 |
| partition setup / hold, shift | no negative slack | ss +8.352 / +0.413, tt +10.561 / +0.144, ff +11.473 / +0.062 ns | 40 |
| top setup / hold, func | no negative slack | ss +0.208 / +0.248, tt +3.795 / +0.074, ff +4.694 / +0.011 ns | 42 |
| top setup / hold, shift | no negative slack | ss +0.791 / +0.248, tt +7.010 / +0.074, ff +9.582 / +0.011 ns | 42 |
| flat timing, both modes, ss and ff (own) | no negative slack | setup +0.122 ns (func ss), hold +0.011 ns (ff); boundary hold +0.083 ns; SRAM inputs +0.187 ns hold at ff | 40, 42 |
| SRAM paths with arcs scaled to the corner (own, estimate) | no negative slack | read setup +2.304 ns, inputs +9.516 ns at ss; inputs +0.154 ns hold at ff | 42 |
| slew, slow corner | 0.75 ns | no miss at either level | 40, 42 |
| load | Liberty limits | no miss at either level | 40, 42 |
| port skew, func | 0.5 ns | top 0.457 ns at ss (run 41 read 0.516) | 42 |
| SRAM clock pins against capture registers (own) | 0.5 ns | all 12 within 0.488 ns | 42 |
| DRC, LVS, antennas | clean | clean at both levels; VDDA and VSSA on their own pins (`runs/lvs_analog_supplies.txt`) | 40, 42 |
| antenna ratios on the merged GDS, macro contents included (own) | technology LEF | no violation at either level, with pin-purpose metal joined | 40, 42 |
| outline goals | 662,700 and 7,317,820 um2 | 662,698 and 7,317,818 um2 | 40, 42 |
| cells, utilization |  | partition 26,691 cells at 57.8% of its core; top 43,498 cells at 66.6% of its core with the macros, as sign-off counts (its own cells fill 15.9% of the 2,913,958 um2 beside the macros) | 40, 42 |
| power at tt, workload |  | partition 19.9 mW; top 171.0 mW with its macros | 40, 42 |
| mutants caught | 85%, control 70% | partition 29 of 30, control 16 of 20; top 29 of 30, control 17 of 20 | 40, 42 |

The worst path of each check and level, with its ten worst endpoints, is in `runs/worst_paths_*.txt` (`make worst-paths`). `runs/signoff.csv` holds the figures of runs 36 and 39, written by `signoff run --record`, and runs 40 and 42 lie within its bounds.

Closed: specification, model, RTL of both levels, testbench, constraints, both levels to GDS with their repair rounds, sign-off at both levels, gate-level simulation, the scan chains, the hand-off views (`make handoff`), every own script (chains, clock balance, flat timing, scan flush, four-state reset, layout and floorplan checks, analog supply LVS, worst paths, SRAM budget, antenna ratios on the merged GDS), the factor-bit mutants, five survivors proved equivalent by formal runs and a sixth with a stated gap, content keys for every flow stage (`runs/16_stage_keys.rst`), and the release record. The pending list is empty. `signoff run --release` says SIGNOFF PASS for `bar_group` (29 passed, run 40 at `38030ab`, whose partition inputs equal `f8ddd27`'s) and for `rotor_engine` (31 passed, run 42 at `f8ddd27`).
Open:

- Three partition mutants, the ring rotate enables stuck on, are not settled. The current ring's proof passes, but its bad case timed out after 20 minutes without a verdict, and the two scratch ring proofs do not close. The coupling count proof rests on each step start finding the partition idle, which is not proved (`doc/specification.rst`, Testbench and mutants). `formal/run.sh bar_group` exits non-zero for these.
- SRAM timing at the slow and fast corners rests on the kit's typical-only views and is an estimate. With the SRAM arcs scaled as the standard cells scale (2.19 at ss, 0.41 at ff), every SRAM path still meets in run 42, and the SRAMs may take up to 3.10 ns from clock to output and 9.74 ns of setup at ss, and 0.131 ns of hold at ff (`make sram-budget`). The kit's other OpenRAM view gives 5.92 ns or more from clock to output at 100 C, above every read port's limit (3.10 to 5.35 ns), so the memory's owner must confirm the slow-corner access time. This is the release's main risk.
- The SRAM read capture registers are placed up to 1,026 um from the `dout` pins in run 42. The read paths still keep 2.802 ns at ss.
- The flow's functional SDC gives the SRAM hold checks an early derate of 1.10, which loosens their negative hold times by 6 ps. Sign-off, flat timing and the hand-off SDC read `constraints/rotor_engine_sram_hold.sdc` after it and use the views' own hold times. A derate of 0.90, which would tighten them, fails sign-off's constraint check, which counts any early check derate below one as relief. The flow's SDC keeps 1.10, since this release changes no constraint beyond what its faults need.
- The release build is not one `make signoff` from a clean checkout. One clone with an empty `build/` built the partition and the top's stages up to its second repair round at `38030ab`, and the third round ran at `f8ddd27` on a copy of that build (`runs/19_release.rst`). The two commits differ only in the third round's edits. Sign-off and the own scripts were run one by one, not by `scripts/signoff_all.sh`.
- The partition's met3 pins reach 0.46 um beyond its own drawn wires on pin purpose (70/16) alone, and every top-level wire to a partition pin ends there. Sign-off's DRC and Magic extraction, and the kit's Magic technology, count pin shapes as metal, but the kit's KLayout LVS deck and its pin-purpose DRC read drawing only, and on drawing alone all 728 partition pin connections of run 41 are open. If the mask takes metal from drawing alone, these stubs must be drawn. The top's own pins were not measured (integration notes, Antenna ratios across macro edges).
- The top's hand-off LEF, as written by OpenROAD, carries no antenna values, so a chip-level check sees no gate behind the top's inputs.
- The specification's figures of the floorplan, flat timing by port group, clock tree, worst paths and cells per unit, and the integration notes' power, drop, chain and SRAM limit figures, are still those of release 1.0's build (runs 32 and 33), as they say. This release's figures are in the table above, `runs/19_release.rst` and `runs/worst_paths_*.txt`.
- The top's hold slack at ff is +0.011 ns at sign-off, down from +0.019 ns in run 39, and the cause was not traced. The bench's port check that runs in every test closes the host port for only two `host_clk` edges after a main release; the full rule is checked in `reset_phases`, where one release phase in eight cannot show a port that opens one `clk` cycle early.

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices and ABC for the proofs in `formal/`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`, or `python3`) for the layout pictures and the GDS antenna check, the sky130A kit in `$PDK_ROOT`, and Python 3 with pytest.

## Test command

```
make ci
```

It takes about 17 minutes. It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow to global placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, `signoff run --early` on the placed partition and on the top's synthesized netlist, the floorplan check and the scan chain check, each with its bad cases, the model, view and stage key tests, the GDS antenna check on its test layouts, the unit benches (`make unit`: link, parser, sequencer, stator, mechanical, partition, a top smoke run and the Icarus four-state reset check), every proof of the top and the partition's coupling count proofs, each with its bad case. `.ci/run` installs pytest and calls it.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, test vectors (`tests/cases/`, written by `model/gen_vectors.py`), view and stage key tests |
| `formal/` | proofs of the mutant survivors per level, with the scripts that write the mutated copies |
| `model/` | bit-exact reference model, factor program, vector generator |
| `views/` | gate_capture LEF, Liberty and model, with their generators |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow on OpenROAD-flow-scripts, per block, with shared procedures in `flow/lib/` |
| `signoff/` | sign-off configuration; the `*.limits.toml` files are the specification's limits |
| `runs/` | run table and records, layout pictures |

## Building

`build/` holds every result and is not committed. Every flow step runs on 12 threads. Each ORFS stage and repair round reruns only when the content of its inputs changes (`runs/16_stage_keys.rst`), so a fresh checkout with a kept `build/` rebuilds nothing. Times are ranges over runs 32 to 37, built beside other work, and one clean checkout of `55e52e7` built alone on a machine of the same kind, whose `make signoff` took 316 minutes.

| target | result | time |
| --- | --- | --- |
| `make bar_group-final` | partition to GDS | 35 to 42 minutes |
| `make bar_group-eco` | three repair rounds on the routed partition | 20 to 23 minutes |
| `make bar_group-abstract` | partition LEF and Liberty at each corner, one corner per session | 1 minute |
| `make rotor_engine-final` | top to GDS, with the partition's views | 56 to 65 minutes |
| `make rotor_engine-eco` | three repair rounds on the routed top: extraction at each corner, repair, own edits in the third, reroute, GDS | 33 to 51 minutes |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF at three corners and SDC per mode of both levels in `build/handoff/` (listed in `doc/integration.rst`) | 2 to 5 minutes |
| `make signoff` | both levels from a clean checkout, then `signoff run` at both levels and the own scripts (`scripts/signoff_all.sh`) | 192 to 316 minutes |
| `make worst-paths` | worst-path excerpts of both levels and the flat design in `runs/` (`RUN=` names the run in their heads) | 3 to 4 minutes |
| `make sram-budget` | SRAM access-time budget with the SRAM arcs scaled to each corner | 3 to 4 minutes |
| `make antenna-gds` | antenna ratios on the final merged GDS of both levels, macro contents included, in `build/antenna_gds/` | about 20 minutes on three threads |
| `make formal` | every proof in `formal/`, with its bad case; the partition's ring proofs wait up to 20 minutes each | about 2 hours |
| `make signoff-cases` | the own scripts on their bad inputs, each of which must fail | about 20 minutes |
| `make pictures` | layout pictures in `runs/` (`PICTURE_STAGE=route` for the routed levels) | 5 minutes |
