# Rotor engine

The rotor engine is a deep-bar induction-machine rotor solver for a motor-emulation tester ASIC, in sky130 (sky130_fd_sc_hd cells and the kit's SRAMs) at 75 MHz. Every 150 cycles it advances one emulated machine by a 2.0 us model step: it converts the inverter's gate timestamps into volt-seconds, solves the stator with its transient inductance, solves the 28 rotor bars as ladders of four radial segments in four hardened `bar_group` partitions, sums their flux, updates torque, speed and angle, and sends a 64-bit word of phase currents, speed and torque to the DAC interface. A host loads tables, factors and parameters over an in-band packet link on its own clock.

<img src="runs/bar_group_route.png" width="420" alt="Routed bar_group partition">

The RTL is frozen at commit `662573c`: from then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message. The partition's figures come from run 18 (flow at commit `6e5f637`, two ECO rounds on the routed database), the top's from runs 20 and 21 (flow at `59e4b4b` and `c12df4a`); later commits change documents and records only. The block is **not signed off**. The partition's full `signoff` run is OPEN, with only slow-corner slew pending. The top reaches GDS without routing overflow and passed DRC and LVS in run 20, but its latest full run (run 21) fails setup, slew, antenna and gate-level simulation, as `signoff/pending` lists.

| target | limit | measured | run |
| --- | --- | --- | --- |
| model step | at most 150 cycles | 134 cycles (`step_cycles`) | bench, `+test=workload` |
| bench runs | all pass, bit-exact to the model | RTL: 16 of 16 at the top, 9 of 9 for `bar_group`; partition final netlist passes; top final netlist fails 8 tests on 2 of 4 seeds | `signoff run`, runs 18 and 21 |
| coverage | 90% of lines and branches | `bar_group` 99.6% and 97.5%, top 99.9% and 98.3% | `signoff run`, in CI |
| mutants caught | 85% of 30 and 70% of 20 | `bar_group` 86.7% and 80.0%, top 90.0% and 85.0% | `signoff run`, in CI |
| partition setup and hold, both modes, every corner | no negative slack | setup +0.035 ns (func, ss), hold +0.033 ns (ff) | runs/ run 18 |
| partition port skew | 0.3 ns | 0.244 ns | runs/ run 18 |
| partition slew | 0.75 ns (SDC) | 38 pins over, up to 0.914 ns, all on nets with antenna diodes | runs/ run 18 |
| partition DRC, LVS, antennas, grid, equivalence | clean | clean (26 of 27 checks pass) | runs/ run 18 |
| top global route | no overflow | 0 (runs 20 and 21); 48,027 with the first floorplan | runs/ runs 15 to 21 |
| top setup and hold | no negative slack | run 20: setup +0.042 ns (ss), hold -0.051 ns (tt, one SRAM address); run 21: setup -0.232 ns (ss, 92 endpoints), hold -0.023 ns (ff, 3 endpoints) | runs/ runs 20 and 21 |
| top DRC and LVS | clean | clean on run 20; run 21 LVS clean on its re-streamed GDS, DRC not rerun | runs/ runs 20 and 21 |
| flat timing across both levels | no negative slack | run 20: setup +0.035 ns, hold -0.025 ns (SRAM address only) | `scripts/flat_timing.sh` |
| static IR drop | 1.5% per level, 3% together | partition 0.013%, top 0.32% | `signoff run` |
| gate_capture clock against its interface registers | within 0.6 ns | 0.196 ns (slow), 0.077 ns (fast), run 20 | `scripts/clock_balance.tcl` |
| scan chains | flush through every chain | 2 chains of 3,023 and 3,022 flops per partition (final netlist), top chains of 1,562, 1,561, 1,561 (clk) and 299 (host_clk) flops (chain check on run 20's final database) | `scripts/scan_flush.sh`, `scripts/check_chains.tcl` |
| channels between partitions | at most 25 um, no cells | 25 um, empty (placed top, run 19) | `scripts/check_floorplan.tcl` |

<img src="runs/rotor_engine_congestion_grt.png" width="300" alt="Global route usage of the top, run 20">

## Closed and open

Closed: the specification, interface and design review, the bit-exact model, the RTL of both levels (frozen), the self-checking testbench, unit benches, the gate_capture views, constraints by level and mode, scan stitching by placement with its chain check and flush simulation, the four-state reset simulation, the partition through routing, two ECO rounds and GDS with its hand-off views (`make bar_group-handoff`), the top's floorplan (530 um spine, 600 um south band, channels kept empty) routed without overflow to GDS, the own checks for the targets that `signoff` does not measure, flat timing on routed data, coverage in CI and `make signoff`.

Open, each with its figure in `signoff/pending`:

- Top, run 21: setup misses by 0.232 ns on 92 paths in `u_mech_model`, hold by 0.023 ns on 3 coupling paths, 1,969 slow-corner slew misses, one SRAM output over its load, clock slew behind the small clock gates at 255 ps against 150 ps, and 3 antenna nets. Repair margins of 50% slew and 20% load crashed `repair_design`; 30% and 10% ran in a trial and are the next step.
- Top gate-level simulation of the final netlist fails on two of four seeds (runs 20 and 21), while equivalence passes on run 21. The cause is not found.
- Run 21's first GDS lacked its wires; streamed again, it passes LVS, and DRC has not been rerun on it.
- Partition slew: 38 pins on diode-loaded nets. An ECO round with a slew margin stopped in the detailed router.
- The top's hand-off views, and the own drop-split and congestion checks on run 21, have not been run.

Seen and left: the fixed-point formats limit the machine that can be loaded (review row R20), and the locked `cells` figures are twice the requirements' sizes, so the size check is looser than the requirements.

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

`build/` holds every result and is not committed. The partition runs on eight threads, the top and the ECO rounds on six.

| target | result | time |
| --- | --- | --- |
| `make bar_group-final` | partition to GDS | about 35 minutes |
| `make bar_group-eco` | two ECO rounds on the routed partition | about 15 minutes |
| `make bar_group-abstract` | partition LEF and Liberty at each corner, one corner per session | 1 minute |
| `make rotor_engine-final` | top to GDS, with the partition's views, on six threads | about 90 minutes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` | |
| `make signoff` | both levels from a clean checkout, then `signoff run` at both levels and the own scripts (`scripts/signoff_all.sh`) | hours |
| `make signoff-cases` | the own scripts on their bad inputs, each of which must fail | about 15 minutes |
| `make pictures` | layout pictures in `runs/` (`PICTURE_STAGE=route` for the routed levels) | |
