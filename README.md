# Rotor engine

The rotor engine is a deep-bar induction-machine rotor solver for a motor-emulation tester ASIC, in sky130 (sky130_fd_sc_hd cells and the kit's SRAMs) at 75 MHz. Every 150 cycles it advances one emulated machine by a 2.0 us model step: it converts the inverter's gate timestamps into volt-seconds, solves the stator with its transient inductance, solves the 28 rotor bars as ladders of four radial segments in four hardened `bar_group` partitions, sums their flux, updates torque, speed and angle, and sends a 64-bit word of phase currents, speed and torque to the DAC interface. A host loads tables, factors and parameters over an in-band packet link on its own clock.

<img src="runs/rotor_engine_place.png" width="280" alt="Placed top level: SRAM column west, four partitions east, south band with the gate-capture macro and the table SRAMs">

The figures below come from commit `884f515` (RTL and flow) and the runs named beside them. The later commit 3c1a7a4 only moves the multipliers' shared functions into a package, so the synthesized logic is the same; the placement was not rerun on it. The block is **not signed off**: it has been placed at both levels, but clock trees, routing, GDS and the full `signoff` run have not been done.

| target | limit | measured | run |
| --- | --- | --- | --- |
| model step | at most 150 cycles | 134 cycles (`step_cycles`) | bench, `+test=workload` |
| bench runs | all pass, bit-exact to the model | 12 of 12 at the top, 6 of 6 for `bar_group` | `signoff run --only bench` |
| mutants caught | 26 of 30 and 14 of 20 | top 27 of 30 and 17 of 20, `bar_group` 26 of 30 and 16 of 20 | `make ci` at 884f515 |
| slow-corner setup at placement, `bar_group` | WNS no worse than -0.67 ns | -0.044 ns | runs/ run 2 (RTL 93f098e, unchanged since) |
| slow-corner setup at placement, `rotor_engine` | WNS no worse than -0.67 ns | -0.134 ns | runs/ run 7 |
| setup and hold after routing, both modes | no negative slack | not run | |
| partition size | about 18,000 cells | 18,382 cells (Yosys, S = 4) | runs/03_segment_count.rst |
| partition outline | about 2:1, 50% start | 1,118.26 x 560.32 um core, 45.5% start, 48.9% placed | runs/ run 2 |
| channels between partitions | at most 25 um | 25 um | floorplan |
| gate_capture halo | 40 um free of cells | 40 um placement blockage, held by the floorplan check | `make check-floorplan` |
| static IR drop | under 3% (1.5% per level) | not run | |
| DRC, LVS, macro supplies on own pins | clean | not run | |

## Closed and open

Closed in this commit: the specification with its floorplan and clocking, the interface, the design review table, the bit-exact reference model with its tests, the full RTL of both levels at S = 4, the self-checking testbench with twelve runs, unit benches, the gate_capture views, constraints by level and mode, the flow through placement at both levels, and CI.

Open:

- Hold at the fast corner on the gate_capture control pins (R12, -0.239 ns with ideal clocks at placement), which needs the clock tree and hold repair. The stator flux update is the top's worst setup path (-0.134 ns).
- Scan chains are not stitched. Every flop is a scan flop, but the chains and the scan shift simulation are still to come. The four-state reset simulation (`make unit`) covers power-up only, with both resets released together.
- Clock trees, routing, GDS, the hand-off views and the full `signoff` run at both levels, flat timing, and the project's own checks for the targets that `signoff` does not measure (driver distance to SRAM pins, drop split, routing over the macro, the VDDA and VSSA pins).
- The RTL is larger than the plan's estimate (partition 21,915 cells and the top's own logic 30,116 in the flow's synthesis, against 18,000 and 16,000), so both outlines are larger than the plan's.
- The fixed-point formats limit the machine that can be loaded (the stator's leakage coefficient must be at least about 0.5), as the model's tests show.

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the layout pictures, the sky130A kit in `$PDK_ROOT`, and Python 3 with pytest.

## Test command

```
make ci
```

It takes about 12 minutes. It runs `signoff run --only lock,design,bench,mutants` at both levels, the partition flow to global placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, `signoff run --early` on the placed partition and on the top's synthesized netlist, the floorplan and scan check with its bad cases, the model and view tests, and the unit benches (`make unit`: link, parser, sequencer, stator, mechanical, partition, a top smoke run and the Icarus four-state reset check). `.ci/run` installs pytest and calls it.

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

`build/` holds every result and is not committed. `make bar_group-place` and `make rotor_engine-place` take the levels to placement (about 11 and 21 minutes at four threads), `make check-floorplan` checks both placed levels, and `make pictures` redraws the layout pictures in `runs/`.
