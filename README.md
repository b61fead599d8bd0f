# Rotor engine

The rotor engine is a deep-bar induction-machine rotor solver for a motor-emulation tester ASIC, in sky130 (sky130_fd_sc_hd cells and the kit's SRAMs) at 75 MHz. Every 150 cycles it advances one emulated machine by a 2.0 us model step: it converts the inverter's gate timestamps into volt-seconds, solves the stator with its transient inductance, solves the 28 rotor bars as ladders of four radial segments in four hardened `bar_group` partitions, sums their flux, updates torque, speed and angle, and sends a 64-bit word of phase currents, speed and torque to the DAC interface. A host loads tables, factors and parameters over an in-band packet link on its own clock.

<img src="runs/rotor_engine_route.png" width="280" alt="Routed top level, run 33, which run 35 repeats">

## Release 1.0.1

Release 1.0.1 keeps the layout of release 1.0 and adds what chip integration asked of its hand-off: bench cases and proofs for the mutants that release 1.0 left alive, recorded release figures, worst-path excerpts, an SRAM access-time budget, and flow stages that rerun by the content of their inputs. Its databases are built from commit `3f3e58b` by one `make signoff` in a fresh clone on 12 threads (runs 34 and 35, `runs/17_release.rst`), with the same layout inputs as release 1.0 (`ce6c286`). Both levels came out equal to release 1.0: netlists, Liberty and LEF byte for byte, GDS and SPEF but for their dates, and every report figure. `bar_group` and `rotor_engine` each say SIGNOFF PASS there, and every own script passes. The release commit is `343a66e`, at which `signoff run --release` says SIGNOFF PASS at both levels on those databases, with the new bench cases on RTL and both netlists. The RTL is that of `b65e16b`. Figures come from runs 34 and 35 and equal those of runs 32 and 33; own checks are marked (own).

| target | limit | measured | run |
| --- | --- | --- | --- |
| model step | at most 150 cycles | 134 cycles (`step_cycles`) | 34, 35 |
| bench on RTL and on both final netlists | all pass | top 12 runs, partition 10 runs, all pass on RTL and in gate-level simulation (`343a66e`) | 34, 35 |
| partition setup / hold, func | no negative slack | ss +0.122 / +0.413, tt +4.951 / +0.144, ff +5.852 / +0.062 ns | 34 |
| partition setup / hold, shift | no negative slack | ss +8.352 / +0.413, tt +10.561 / +0.144, ff +11.473 / +0.062 ns | 34 |
| top setup / hold, func | no negative slack | ss +0.242 / +0.380, tt +3.836 / +0.125, ff +4.712 / +0.048 ns | 35 |
| top setup / hold, shift | no negative slack | ss +1.413 / +0.332, tt +7.546 / +0.112, ff +9.914 / +0.048 ns | 35 |
| flat timing, both modes, ss and ff (own) | no negative slack | setup +0.122 ns (func ss), hold +0.048 ns (ff); boundary hold +0.078 ns; SRAM inputs +0.187 ns hold at ff | 34, 35 |
| SRAM paths with arcs scaled to the corner (own, estimate) | no negative slack | read setup +2.378 ns, inputs +9.054 ns at ss; inputs +0.154 ns hold at ff | 34, 35 |
| slew, slow corner | 0.75 ns | no miss at either level | 34, 35 |
| load | Liberty limits | no miss at either level | 34, 35 |
| SRAM clock pins against capture registers (own) | 0.5 ns | all 12 within 0.416 ns | 35 |
| DRC, LVS, antennas | clean | clean at both levels; VDDA and VSSA on their own pins (`runs/lvs_analog_supplies.txt`) | 34, 35 |
| outline goals | 662,700 and 7,317,820 um2 | 662,698 and 7,317,818 um2 | 34, 35 |
| cells, utilization | | partition 26,691 at 57.8%, top 43,244 at 66.6% | 34, 35 |
| power at tt, workload | | partition 19.9 mW; top 171.4 mW with its macros | 34, 35 |
| mutants caught | 85%, control 70% | partition 29 of 30, control 16 of 20; top 29 of 30, control 17 of 20 (`343a66e`) | 34, 35 |
| release 1.0's 10 mutant survivors (own) | | 1 caught by a new case, 5 proved equivalent, 1 proved with a stated gap (`formal/`), 3 ring enables open | 34, 35 |

The worst path of each check and level, with its ten worst endpoints, is in `runs/worst_paths_*.txt` (`make worst-paths`), and the specification's margin section says what limits each. `runs/signoff.csv` holds the figures of runs 32 and 33, written by `signoff run --record`, which runs 34 and 35 match.

Closed: specification, model, RTL of both levels, testbench, constraints, both levels to GDS with their repair rounds, sign-off at both levels, gate-level simulation, the scan chains, the hand-off views (`make handoff`), the integration notes, every own script (chains, clock balance, flat timing, scan flush, four-state reset, layout and floorplan checks, analog supply LVS, worst paths, SRAM budget), the factor-bit mutants (caught with a margin of 163 to 191 DAC words), five survivors proved equivalent by formal runs and a sixth with a stated gap, content keys for every flow stage (`runs/16_stage_keys.rst`), and the release record. The pending list is empty.

Open:

- Three partition mutants, the ring rotate enables stuck on, are not settled. The current ring's proof passes, but its bad case timed out after 20 minutes without a verdict, and the two scratch ring proofs do not close. The coupling count proof rests on each step start finding the partition idle, which is not proved (`doc/specification.rst`, Testbench and mutants). `formal/run.sh bar_group` exits non-zero for these.
- SRAM timing at the slow and fast corners rests on the kit's typical-only views and is an estimate. With the SRAM arcs scaled as the standard cells scale (2.19 at ss, 0.41 at ff), every SRAM path still meets, and the SRAMs may take up to 3.17 ns from clock to output and 9.28 ns of setup at ss, and 0.131 ns of hold at ff (`runs/15_sram_budget.rst`, `make sram-budget`). The kit's other OpenRAM view gives 5.92 ns or more from clock to output at 100 C, which would fail every read port by 0.66 to 2.74 ns, so the memory's owner must confirm the slow-corner access time. This is the release's main risk.
- The flow's functional SDC gives the SRAM hold checks an early derate of 1.10, which loosens their negative hold times by 6 ps. Sign-off, flat timing and the hand-off SDC read `constraints/rotor_engine_sram_hold.sdc` after it and use the views' own hold times. A derate of 0.90, which would tighten them, fails sign-off's constraint check, which counts any early check derate below one as relief. The flow's SDC keeps 1.10 so that the layout of release 1.0 is rebuilt unchanged.
- The SRAM read capture registers are placed up to 974 um from the `dout` pins, and the longest read-back path spends 2.75 ns in repeaters. The read paths still keep 2.877 ns at ss.

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices and ABC for the proofs in `formal/`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the layout pictures, the sky130A kit in `$PDK_ROOT`, and Python 3 with pytest.

## Test command

```
make ci
```

It takes about 15 minutes. It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow to global placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, `signoff run --early` on the placed partition and on the top's synthesized netlist, the floorplan check and the scan chain check, each with its bad cases, the model, view and stage key tests, the unit benches (`make unit`: link, parser, sequencer, stator, mechanical, partition, a top smoke run and the Icarus four-state reset check), every proof of the top and the partition's coupling count proofs, each with its bad case. `.ci/run` installs pytest and calls it.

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

`build/` holds every result and is not committed. Every flow step runs on 12 threads. Each ORFS stage and repair round reruns only when the content of its inputs changes (`runs/16_stage_keys.rst`), so a fresh checkout with a kept `build/` rebuilds nothing. Times are ranges over runs 32 to 35, built beside other work, and one clean checkout of `55e52e7` built alone on a machine of the same kind, whose `make signoff` took 316 minutes.

| target | result | time |
| --- | --- | --- |
| `make bar_group-final` | partition to GDS | 35 to 42 minutes |
| `make bar_group-eco` | three repair rounds on the routed partition | 20 to 23 minutes |
| `make bar_group-abstract` | partition LEF and Liberty at each corner, one corner per session | 1 minute |
| `make rotor_engine-final` | top to GDS, with the partition's views | 56 to 65 minutes |
| `make rotor_engine-eco` | three repair rounds on the routed top: extraction at each corner, repair, own edits in the third, reroute, GDS | 33 to 36 minutes |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF at three corners and SDC per mode of both levels in `build/handoff/` (listed in `doc/integration.rst`) | 2 to 5 minutes |
| `make signoff` | both levels from a clean checkout, then `signoff run` at both levels and the own scripts (`scripts/signoff_all.sh`) | 192 to 316 minutes |
| `make worst-paths` | worst-path excerpts of both levels and the flat design in `runs/` (`RUN=` names the run in their heads) | 3 to 4 minutes |
| `make sram-budget` | SRAM access-time budget with the SRAM arcs scaled to each corner | 3 to 4 minutes |
| `make formal` | every proof in `formal/`, with its bad case; the partition's ring proofs wait up to 20 minutes each | about 2 hours |
| `make signoff-cases` | the own scripts on their bad inputs, each of which must fail | about 20 minutes |
| `make pictures` | layout pictures in `runs/` (`PICTURE_STAGE=route` for the routed levels) | 5 minutes |
