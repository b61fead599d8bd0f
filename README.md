# Rotor engine

The rotor engine is a deep-bar induction-machine rotor solver for a motor-emulation tester ASIC, in sky130 (sky130_fd_sc_hd cells and the kit's SRAMs) at 75 MHz. Every 150 cycles it advances one emulated machine by a 2.0 us model step: it converts the inverter's gate timestamps into volt-seconds, solves the stator with its transient inductance, solves the 28 rotor bars as ladders of four radial segments in four hardened `bar_group` partitions, sums their flux, updates torque, speed and angle, and sends a 64-bit word of phase currents, speed and torque to the DAC interface. A host loads tables, factors and parameters over an in-band packet link on its own clock.

<img src="runs/bar_group_route.png" width="420" alt="Routed bar_group partition">

The RTL was frozen at commit `662573c` and changed since in `d45afed` (clock gates open during reset, for the failing gate-level simulation), `26e689d` (checksum off the parameter gate enables, for the top's setup miss) and `b65e16b` (ranges of C, K, G and the drive operand, review row R20). The figures below come from one `make signoff` in a clean clone: partition run 24 and top run 25, flow at `7e4df76` up to the top's first repair round, and at `2ef740e` from its second round on (`runs/11_closure.rst`). The block is **not signed off**: both levels end SIGNOFF FAIL, as `signoff/pending` lists.

| target | limit | measured (runs 24 and 25) |
| --- | --- | --- |
| model step | at most 150 cycles | 134 cycles (`step_cycles`) |
| bench, RTL and final netlists | all pass | top 16 of 16, partition 9 of 9; gate-level simulation passes at both levels |
| partition setup / hold | no negative slack | +0.106 ns (func, ss) / +0.061 ns (ff) |
| top setup / hold | no negative slack | +0.182 ns (func, ss), +1.878 ns (shift, ss) / +0.052 ns (ff) |
| flat timing, both modes, ss and ff | no negative slack | setup +0.106 ns, hold +0.007 ns |
| partition slew | 0.75 ns | 5 pins up to 0.794 ns (open) |
| top slew and load | 0.75 ns, Liberty loads | 96 pins up to 2.256 ns, 3 loads up to 212.4 fF (open) |
| top clock slew at tt | 150 ps | 111 ps |
| top port skew | 0.5 ns | 0.948 ns on 2 of 327 port registers (open) |
| SRAM clock pins against capture registers (own) | 0.5 ns | 3 pins up to 1.202 ns at ss (open) |
| DRC, LVS, antennas, IR drop | clean, 1.5% per level | clean at both levels; 0.01% and 0.32% |
| outline goals | 662,700 and 7,317,820 um2 | 662,698 and 7,317,818 um2 |
| utilization, cells | | partition 57.7%, 26,664 cells; top 66.5%, 44,646 cells |
| global route | no overflow | 0 |

<img src="runs/rotor_engine_route.png" width="300" alt="Routed top, run 25"> <img src="runs/rotor_engine_congestion_grt.png" width="300" alt="Global route usage of the top, run 25">

## Closed and open

Closed: specification, model, RTL of both levels, testbench, constraints, both levels routed to GDS with repair rounds, gate-level simulation, setup and hold everywhere including flat timing, clock slew, DRC, LVS, antennas, IR drop, scan chains and flush, the four-state reset simulation, the layout and floorplan checks, and the hand-off views (`make handoff`).

Open, each in `signoff/pending`: partition slew (5 pins), top slew and load (96 and 3 pins), top port skew (one parameter register), SRAM clock balance at the slow corner (own target), and the `record` and `levels` rows until the new figures are recorded. Make's stamps cover the own rules' scripts only; ORFS's own stages still follow file dates.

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

`build/` holds every result and is not committed. Every flow step runs on 12 threads. Times are from runs 24 and 25.

| target | result | time |
| --- | --- | --- |
| `make bar_group-final` | partition to GDS | about 40 minutes |
| `make bar_group-eco` | two ECO rounds on the routed partition | about 10 minutes |
| `make bar_group-abstract` | partition LEF and Liberty at each corner, one corner per session | 1 minute |
| `make rotor_engine-final` | top to GDS, with the partition's views | about 65 minutes |
| `make rotor_engine-eco` | two repair rounds on the routed top: extraction at each corner, repair, reroute, GDS | about 25 minutes |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF at three corners and SDC per mode of both levels in `build/handoff/` | 5 minutes |
| `make signoff` | both levels from a clean checkout, then `signoff run` at both levels and the own scripts (`scripts/signoff_all.sh`) | about 3 hours |
| `make signoff-cases` | the own scripts on their bad inputs, each of which must fail | about 15 minutes |
| `make pictures` | layout pictures in `runs/` (`PICTURE_STAGE=route` for the routed levels) | |
