# Rotor engine

The rotor engine is a deep-bar induction-machine rotor solver for a motor-emulation tester ASIC, in sky130 (sky130_fd_sc_hd cells and the kit's SRAMs) at 75 MHz. Every 150 cycles it advances one emulated machine by a 2.0 us model step: it converts the inverter's gate timestamps into volt-seconds, solves the stator with its transient inductance, solves the 28 rotor bars as ladders of four radial segments in four hardened `bar_group` partitions, sums their flux, updates torque, speed and angle, and sends a 64-bit word of phase currents, speed and torque to the DAC interface. A host loads tables, factors and parameters over an in-band packet link on its own clock.

<img src="runs/rotor_engine_route.png" width="280" alt="Routed top level, run 33">

## Release 1.0

Release 1.0 is signed off. Its databases are built from commit `ce6c286` by one `make signoff` in a fresh clone on 12 threads (runs 32 and 33, `runs/14_release.rst`, 192 minutes): `bar_group` and `rotor_engine` each say SIGNOFF PASS, and every own script passes. The release commit is `46ee81a`. It differs from `ce6c286` by three bench cases and documents, none of them an input of the layout; at that commit `signoff run --release` says SIGNOFF PASS at both levels. The RTL is that of `b65e16b`. Figures come from runs 32 and 33 (commit `ce6c286`), which repeat runs 30 and 31 exactly; own checks are marked (own).

| target | limit | measured | run |
| --- | --- | --- | --- |
| model step | at most 150 cycles | 134 cycles (`step_cycles`) | 32, 33 |
| bench on RTL and on both final netlists | all pass | top 12 runs, partition 7 runs, all pass on RTL and in gate-level simulation (`46ee81a`) | 32, 33 |
| partition setup / hold, func | no negative slack | ss +0.122 / +0.413, tt +4.951 / +0.144, ff +5.852 / +0.062 ns | 32 |
| partition setup / hold, shift | no negative slack | ss +8.352 / +0.413, tt +10.561 / +0.144, ff +11.473 / +0.062 ns | 32 |
| top setup / hold, func | no negative slack | ss +0.242 / +0.380, tt +3.836 / +0.125, ff +4.712 / +0.048 ns | 33 |
| top setup / hold, shift | no negative slack | ss +1.413 / +0.332, tt +7.546 / +0.112, ff +9.914 / +0.048 ns | 33 |
| flat timing, both modes, ss and ff (own) | no negative slack | setup +0.122 ns (func ss), hold +0.048 ns (ff); boundary hold +0.078 ns; SRAM inputs +0.192 ns hold at ff | 32, 33 |
| slew, slow corner | 0.75 ns | no miss at either level | 32, 33 |
| load | Liberty limits | no miss at either level | 32, 33 |
| SRAM clock pins against capture registers (own) | 0.5 ns | all 12 within 0.416 ns | 33 |
| DRC, LVS, antennas | clean | clean at both levels; VDDA and VSSA on their own pins (`runs/lvs_analog_supplies.txt`) | 32, 33 |
| outline goals | 662,700 and 7,317,820 um2 | 662,698 and 7,317,818 um2 | 32, 33 |
| cells, utilization | | partition 26,691 at 57.8%, top 43,244 at 66.6% | 32, 33 |
| power at tt, workload | | partition 19.9 mW; top 171.4 mW with its macros | 32, 33 |
| mutants caught | 85%, control 70% | partition 28 of 30, control 16 of 20; top 29 of 30, control 17 of 20 (`46ee81a`) | 32, 33 |

Closed: specification, model, RTL of both levels, testbench, constraints, both levels to GDS with their repair rounds, sign-off at both levels, gate-level simulation, the scan chains, the hand-off views (`make handoff`), the integration notes, and every own script (chains, clock balance, flat timing, scan flush, four-state reset, layout and floorplan checks, analog supply LVS). The pending list is empty.

Open: nothing in the pending list. Eight mutants survive the benches; seven are argued equivalent without proof, and one, a stuck low bit of one factor word, is a real fault that no short case reaches (`doc/specification.rst`, Testbench and mutants). The SRAM timing at the slow and fast corners rests on the kit's typical-only model and is an estimate. `runs/signoff.csv` holds the figures of runs 24 and 27, which the release build matches within the record check's 2%. ORFS's own stages follow file dates; make's stamps cover the project's own rules.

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

`build/` holds every result and is not committed. Every flow step runs on 12 threads. Times are from runs 26, 27 and 30 to 33.

| target | result | time |
| --- | --- | --- |
| `make bar_group-final` | partition to GDS | about 35 minutes |
| `make bar_group-eco` | three repair rounds on the routed partition | about 20 minutes |
| `make bar_group-abstract` | partition LEF and Liberty at each corner, one corner per session | 1 minute |
| `make rotor_engine-final` | top to GDS, with the partition's views | about 65 minutes |
| `make rotor_engine-eco` | three repair rounds on the routed top: extraction at each corner, repair, own edits in the third, reroute, GDS | about 60 minutes |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF at three corners and SDC per mode of both levels in `build/handoff/` (listed in `doc/integration.rst`) | 5 minutes |
| `make signoff` | both levels from a clean checkout, then `signoff run` at both levels and the own scripts (`scripts/signoff_all.sh`) | about 3 hours |
| `make signoff-cases` | the own scripts on their bad inputs, each of which must fail | about 15 minutes |
| `make pictures` | layout pictures in `runs/` (`PICTURE_STAGE=route` for the routed levels) | 5 minutes |
