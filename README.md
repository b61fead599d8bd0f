# Rotor engine

The rotor engine is a deep-bar induction-machine rotor solver for a motor-emulation tester ASIC, in sky130 (sky130_fd_sc_hd cells and the kit's SRAMs) at 75 MHz. Every 150 cycles it advances one emulated machine by a 2.0 us model step: it converts the inverter's gate timestamps into volt-seconds, solves the stator with its transient inductance, solves the 28 rotor bars as ladders of four radial segments in four hardened `bar_group` partitions, sums their flux, updates torque, speed and angle, and sends a 64-bit word of phase currents, speed and torque to the DAC interface. A host loads tables, factors and parameters over an in-band packet link on its own clock.

<img src="runs/bar_group_route.png" width="420" alt="Routed bar_group partition">

The RTL is frozen at commit `662573c`: from then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message. The partition's figures come from run 18 (flow at commit `6e5f637`, two ECO rounds on the routed database), the top's from run 22 and its repair round (flow at `d555748`); later commits change documents and records only. The block is **not signed off**. The partition's full `signoff` run is OPEN, with only slow-corner slew pending. The top's full run (run 22 after its repair round) passes 25 checks, DRC, LVS and antennas among them, and fails setup by 0.113 ns on 2 endpoints, slew and load, clock slew at the typical corner, and gate-level simulation on one seed, as `signoff/pending` lists.

| target | limit | measured | run |
| --- | --- | --- | --- |
| model step | at most 150 cycles | 134 cycles (`step_cycles`) | bench, `+test=workload` |
| bench runs | all pass, bit-exact to the model | RTL: 16 of 16 at the top, 9 of 9 for `bar_group`; partition final netlist passes; top final netlist fails 9 tests on 1 of 4 start-value seeds (partition RTL reset in simulation, see below) | `signoff run`, runs 18 and 22 |
| coverage | 90% of lines and branches | `bar_group` 99.6% and 97.5%, top 99.9% and 98.3% | `signoff run`, in CI |
| mutants caught | 85% of 30 and 70% of 20 | `bar_group` 86.7% and 80.0%, top 90.0% and 85.0% | `signoff run`, in CI |
| partition setup and hold, both modes, every corner | no negative slack | setup +0.035 ns (func, ss), hold +0.033 ns (ff) | runs/ run 18 |
| partition port skew | 0.3 ns | 0.244 ns | runs/ run 18 |
| partition slew | 0.75 ns (SDC) | 38 pins over, up to 0.914 ns, all on nets with antenna diodes | runs/ run 18 |
| partition DRC, LVS, antennas, grid, equivalence | clean | clean (26 of 27 checks pass) | runs/ run 18 |
| top global route | no overflow | 0 (runs 20 to 22); 48,027 with the first floorplan | runs/ runs 15 to 22 |
| top setup and hold | no negative slack | run 22 after repair: setup -0.113 ns (func, ss, 2 endpoints), +0.399 ns (shift, ss); hold +0.048 ns (ff) | runs/ run 22 |
| top slew and load | 0.75 ns (SDC), Liberty loads | 238 pins up to 2.592 ns and 10 loads up to 140 fF at ss | runs/ run 22 |
| top clock slew | 150 ps | 196 ps at tt on 29 pins | runs/ run 22 |
| top DRC, LVS, antennas | clean | clean (run 22 after repair) | runs/ run 22 |
| top utilization | | 66.5% of the core with macros, 453,246 um2 of cells | `signoff run`, run 22 |
| flat timing across both levels | no negative slack | run 22: setup -0.113 ns (the same path), hold +0.023 ns (ff) | `scripts/flat_timing.sh` |
| static IR drop | 1.5% per level, 3% together | partition 0.013%, top 0.32%, together 0.33% | `signoff run`, `scripts/check_drop.py` |
| gate_capture clock against its interface registers | within 0.6 ns | 0.099 ns (slow), run 22 | `scripts/clock_balance.tcl` |
| SRAM clock pins against their capture registers | within 0.5 ns (own target) | 3 coupling SRAM clk0 pins up to 0.861 ns at ss, the rest within 0.152 ns | `scripts/clock_balance.tcl`, run 22 |
| scan chains | flush through every chain | 2 chains of 3,023 and 3,022 flops per partition (final netlist), top chains of 1,562, 1,561, 1,561 (clk) and 299 (host_clk) flops; flush of all 29,163 chained flops of both levels passes (run 22) | `scripts/scan_flush.sh`, `scripts/check_chains.tcl` |
| channels between partitions | at most 25 um, no cells | 25 um, empty (placed top, run 19) | `scripts/check_floorplan.tcl` |

<img src="runs/rotor_engine_route.png" width="300" alt="Routed top, run 22 after its repair round"> <img src="runs/rotor_engine_congestion_grt.png" width="300" alt="Global route usage of the top, run 22">

## Closed and open

Closed: the specification, interface and design review, the bit-exact model, the RTL of both levels (frozen), the self-checking testbench, unit benches, the gate_capture views, constraints by level and mode, scan stitching by placement with its chain check and flush simulation, the four-state reset simulation, the partition through routing, two ECO rounds and GDS with its hand-off views (`make bar_group-handoff`), the top's floorplan (530 um spine, 600 um south band, channels kept empty) routed without overflow to GDS with a repair round, clean DRC, LVS and antennas, and its hand-off views (`make rotor_engine-handoff`), the own checks for the targets that `signoff` does not measure, flat timing on routed data, coverage in CI and `make signoff`.

Open, each with its figure in `signoff/pending`:

- Top setup: -0.113 ns on 2 endpoints, from the host link's inbound read pointer to the enable of the first parameter word clock gate.
- Top slew and load: 238 slow-corner pins, worst on buffers that the repair round inserted without parasitics of their own and on diode-loaded nets; one SRAM output at 30.2 fF.
- Top clock slew at the typical corner: 196 ps on 29 pins against 150 ps.
- Top gate-level simulation fails 9 tests on one seed of random start values. The cause is found and is not in the netlist: registers in the partitions' RTL with an asynchronous reset behind clock gates that are closed during reset never see a reset edge in a two-state simulation when the reset synchronizer starts at 0. The RTL bench fails the same way with those start values, and the cells clear by level. The RTL fix (open those gates during reset) passed in a trial on copies and needs both levels hardened again.
- Three coupling SRAM clk0 pins lie up to 0.861 ns from their read-back registers at the slow corner (own target 0.5 ns).
- The own layout check finds 163 shapes below met5 over the macros, not yet sorted into pin access and routing across a macro.
- Partition slew: 38 pins on diode-loaded nets. An ECO round with a slew margin stopped in the detailed router.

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
| `make rotor_engine-eco` | repair round on the routed top: extraction at each corner, repair, reroute, GDS | about 40 minutes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` | |
| `make signoff` | both levels from a clean checkout, then `signoff run` at both levels and the own scripts (`scripts/signoff_all.sh`) | hours |
| `make signoff-cases` | the own scripts on their bad inputs, each of which must fail | about 15 minutes |
| `make pictures` | layout pictures in `runs/` (`PICTURE_STAGE=route` for the routed levels) | |
