#!/bin/sh
# Bar group unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/${1:-build/unit/bar_group}
rtl="rtl/bar_group_pkg.sv rtl/clock_gate.sv rtl/mac_unit.sv rtl/sweep_control.sv rtl/coupling_buffer.sv
     rtl/flux_accumulator.sv rtl/drive_history.sv rtl/factor_store.sv rtl/state_bank.sv rtl/bar_group.sv"
cd "$root"
mkdir -p "$build"

# Generate the vectors
echo "== vectors"
python3 tests/unit/bar_group_golden.py --segments 4 --steps 24 --stalls --reset-step 9 --factor-limit 131071 \
  --extreme-every 5 --seed 1 --out "$build/random_s4"
python3 tests/unit/bar_group_golden.py --segments 4 --steps 640 --growth --extreme-every 1 \
  --stalls --reset-step 3 --seed 5 --out "$build/growth_s4"
python3 tests/unit/bar_group_golden.py --segments 5 --steps 24 --stalls --reset-step 14 --factor-limit 131071 \
  --extreme-every 4 --seed 2 --out "$build/random_s5"

# Build and run each segment count
status=0
for segments in 4 5; do
  echo "== build S = $segments"
  verilator --binary --timing -Wno-fatal -j 2 --top-module bar_group_unit_tb \
    -GSEGMENTS=$segments --Mdir "$build/obj_s$segments" -o bar_group_unit_tb \
    tests/unit/bar_group_clock_cell.sv $rtl tests/unit/bar_group_unit_tb.sv > "$build/build_s$segments.log" 2>&1 ||
    { echo "build failed, see $build/build_s$segments.log"; exit 1; }
  for vectors in "$build"/random_s$segments "$build"/growth_s$segments; do
    [ -d "$vectors" ] || continue
    echo "== run $(basename "$vectors")"
    "$build/obj_s$segments/bar_group_unit_tb" +vectors="$vectors" || status=1
  done
done

# Repeat S = 4 in four-state simulation
echo "== build Icarus S = 4"
iverilog -g2012 -o "$build/icarus_s4.vvp" -s bar_group_unit_tb \
  tests/unit/bar_group_clock_cell.sv $rtl tests/unit/bar_group_unit_tb.sv > "$build/icarus_s4.log" 2>&1 ||
  { echo "Icarus build failed, see $build/icarus_s4.log"; exit 1; }
for vectors in "$build"/random_s4 "$build"/growth_s4; do
  echo "== run Icarus $(basename "$vectors")"
  log=$build/icarus_$(basename "$vectors").log
  vvp -n "$build/icarus_s4.vvp" +vectors="$vectors" > "$log" 2>&1 || status=1
  grep -v "Not enough words" "$log"
done

[ $status -eq 0 ] && echo "bar_group unit: all runs passed" || echo "bar_group unit: FAILED"
exit $status
