# Rotor engine

The rotor engine is a deep-bar induction-machine rotor solver for a motor-emulation tester ASIC, in sky130 (sky130_fd_sc_hd cells and the kit's SRAMs) at 75 MHz. Every 150 cycles it advances one emulated machine by a 2.0 us model step: it converts the inverter's gate timestamps into volt-seconds, solves the stator with its transient inductance, solves the 28 rotor bars as ladders of four radial segments in four hardened `bar_group` partitions, sums their flux, updates torque, speed and angle, and sends a 64-bit word of phase currents, speed and torque to the DAC interface. A host loads tables, factors and parameters over an in-band packet link on its own clock.

<img src="runs/rotor_engine_route.png" width="280" alt="Routed top level, run 27">

## Release 1.0

Release 1.0 is built from commit `59e95d6`, the flow of the release build: partition run 26 and top run 27, from one fresh clone by `make signoff`, continued over six attempts as faults were fixed (`runs/12_release.rst`). The RTL is that of `b65e16b`. **The block is not signed off.** The partition `bar_group` is signed off: its `signoff run` in that build says SIGNOFF PASS. The top `rotor_engine` is not: run again on the same databases after `c60cd56` renewed its pending rows, its `signoff run` says SIGNOFF OPEN, with 29 checks passed and slew open. No `signoff run --release` was made, since items are open. The figures below come from those runs; own checks are marked (own).

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| model step | at most 150 cycles | 134 cycles (`step_cycles`) | bench, `b65e16b` |
| bench on RTL and on both final netlists | all pass | top 16 of 16, partition 9 of 9; gate-level simulation passes at both levels | 26, 27 |
| partition setup / hold, func | no negative slack | ss +0.122 / +0.413, tt +4.951 / +0.144, ff +5.852 / +0.062 ns | 26, `2117c36` |
| partition setup / hold, shift | no negative slack | ss +8.352 / +0.413, tt +10.561 / +0.144, ff +11.473 / +0.062 ns | 26, `2117c36` |
| top setup / hold, func | no negative slack | ss +0.241 / +0.335, tt +3.836 / +0.131, ff +4.712 / +0.051 ns | 27, `59e95d6` |
| top setup / hold, shift | no negative slack | ss +1.413 / +0.335, tt +7.546 / +0.122, ff +9.914 / +0.051 ns | 27, `59e95d6` |
| flat timing, both modes, ss and ff (own) | no negative slack | setup +0.122 ns (func ss); hold -0.006 ns at ff in both modes on one coupling input of `u_bar_group0` (open); gate_capture +0.095 ns and SRAM inputs +0.217 ns hold at ff | 26 and 27 |
| slew, slow corner | 0.75 ns | partition: no miss; top: 73 pins up to 2.416 ns, most inside `u_flux_sum0` (open) | 26, 27 |
| load | Liberty limits | no miss at either level | 26, 27 |
| clock slew at tt | 150 ps | partition 132 ps, top 138 ps | 26, 27 |
| port skew | 0.3 ns partition, 0.5 ns top | 0.228 ns, 0.418 ns at ss | 26, 27 |
| SRAM clock pins against capture registers (own) | 0.5 ns | 4 of 12 pins over, up to 0.640 ns at ss (open) | 27 |
| DRC, LVS, antennas | clean | clean at both levels; the LVS shows VDDA and VSSA on their own pins (`runs/lvs_analog_supplies.txt`) | 26, 27 |
| static IR drop | 1.5% per level | partition 0.013%; top 0.31% on VDD, 0.32% on VSS, 0.02% on VDDA and VSSA | 26, 27 |
| outline goals | 662,700 and 7,317,820 um2 | 662,698 and 7,317,818 um2 | 26, 27 |
| cells, utilization | | partition 26,691 cells, 57.8%; top 43,149 cells, 66.6% | 26, 27 |
| power at tt, workload | | partition 19.9 mW; top 171.3 mW with its macros | 26, 27 |

Closed: specification, model, RTL of both levels, testbench, constraints, both levels routed to GDS with repair rounds, the partition's sign-off, gate-level simulation, setup and hold at both levels, clock slew, port skew, load, the scan chains, the hand-off views (`make handoff`) and the integration notes. Of the own scripts, the scan flush of every chain, the four-state reset simulation, the chain check, the layout, floorplan, drop and congestion checks and the analog supply LVS excerpt pass; the chain and floorplan checks passed only after their buffer searches were deepened (`e4b7fcf`, `99d8cb7`) and were run again on the same databases.

Open, each in `signoff/pending` with its figures: the top's slew (73 slow-corner pins, most on internal nets of `u_flux_sum0`, whose cause is not yet traced) and the SRAM clock balance at the slow corner (own target, four pins up to 0.640 ns), and flat timing's hold miss of 6 ps at the fast corner on the boundary of `u_bar_group0`, whose clock pin the routed tree reaches 1.7 ns after the southernmost partition's. ORFS's own stages follow file dates; make's stamps cover the project's own rules.

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the layout pictures, the sky130A kit in `$PDK_ROOT`, and Python 3 with pytest.

## Test command

```
make ci
```

It takes about 14 minutes. It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow to global placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, `signoff run --early` on the placed partition and on the top's synthesized netlist, the floorplan check and the scan chain check, each with its bad cases, the model and view tests, and the unit benches (`make unit`: link, parser, sequencer, stator, mechanical, partition, a top smoke run and the Icarus four-state reset check). `.ci/run` installs pytest and calls it.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, test vectors (`tests/cases/`, written by `model/gen_vectors.py`), view tests |
| `model/` | bit-exact reference model, factor program, vector generator |
| `views/` | gate_capture LEF, Liberty and model, with their generators |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow on OpenROAD-flow-scripts, per block, with shared procedures in `flow/lib/` |
| `signoff/` | sign-off configuration; the `*.limits.toml` files are the specification's limits |
| `runs/` | run table and records, layout pictures |

## Building

`build/` holds every result and is not committed. Every flow step runs on 12 threads. Times are from runs 26 and 27.

| target | result | time |
| --- | --- | --- |
| `make bar_group-final` | partition to GDS | about 35 minutes |
| `make bar_group-eco` | three repair rounds on the routed partition | about 20 minutes |
| `make bar_group-abstract` | partition LEF and Liberty at each corner, one corner per session | 1 minute |
| `make rotor_engine-final` | top to GDS, with the partition's views | about 65 minutes |
| `make rotor_engine-eco` | two repair rounds on the routed top: extraction at each corner, repair, reroute, GDS | about 35 minutes |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF at three corners and SDC per mode of both levels in `build/handoff/` (listed in `doc/integration.rst`) | 5 minutes |
| `make signoff` | both levels from a clean checkout, then `signoff run` at both levels and the own scripts (`scripts/signoff_all.sh`) | about 3 hours |
| `make signoff-cases` | the own scripts on their bad inputs, each of which must fail | about 15 minutes |
| `make pictures` | layout pictures in `runs/` (`PICTURE_STAGE=route` for the routed levels) | 5 minutes |
