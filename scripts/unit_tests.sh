#!/usr/bin/env bash
# Unit benches
set -euo pipefail
cd "$(dirname "$0")/.."

out=${UNIT_OUT:-build/unit}
benches=(host_link config_parser step_sequencer stator_model mech_model bar_group rotor_engine_smoke
         rotor_engine_reset)

# Run only the benches named on the command line, if any
if [ $# -gt 0 ]; then
  for bench in "$@"; do
    if [[ " ${benches[*]} " != *" $bench "* ]]; then
      echo "unit: no bench named $bench, choose from ${benches[*]}"
      exit 1
    fi
  done
  benches=("$@")
fi

# Kit models
kit=${PDK_ROOT:-}/sky130A/libs.ref
cell_library=$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
cell_primitives=$kit/sky130_fd_sc_hd/verilog/primitives.v
sram_512=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sram_256=$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# Top level sources, packages first
top_rtl=(rtl/bar_group_pkg.sv rtl/multiply_pkg.sv)
for file in rtl/*.sv; do
  if [[ "$file" != *_pkg.sv ]]; then
    top_rtl+=("$file")
  fi
done

# Build one Verilator bench into its own folder
# Short benches are compiled at -O0, because at the default -Os their C++ takes far longer to
# compile than to run.
verilate() {
  local name=$1
  local optimization=$2
  shift 2
  echo "unit: $name: building with Verilator at $optimization"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
       -MAKEFLAGS "OPT_FAST=$optimization OPT_SLOW=$optimization OPT_GLOBAL=$optimization" \
       --Mdir "$out/$name/obj" -o "$name" "$@" > "$out/$name/build.log" 2>&1; then
    grep -m 5 -E "%Error" "$out/$name/build.log" || true
    echo "unit: $name: build failed, see $out/$name/build.log"
    return 1
  fi
}

# Run one simulation, show its result lines and require its pass line
# The time limit only catches a hung run, because every run here takes well under a minute.
simulate() {
  local log=$1
  local pass_line=$2
  shift 2
  local status=0
  timeout 300 "$@" > "$log" 2>&1 || status=$?

  # Show the first result lines and always the last one
  local results
  results=$(grep -E "PASS|FAIL|FIGURE|^smoke: status|^reset: " "$log" || true)
  if [ "$(wc -l <<< "$results")" -le 20 ]; then
    sed -e 's/^/  /' <<< "$results"
  else
    sed -n -e '1,18s/^/  /p' <<< "$results"
    echo "  ..."
    sed -n -e '$s/^/  /p' <<< "$results"
  fi

  if [ "$status" -eq 124 ]; then
    echo "  timed out after 300 s, see $log"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "  exit status $status, see $log"
    return 1
  fi
  if ! grep -q "$pass_line" "$log"; then
    echo "  no \"$pass_line\" line, see $log"
    return 1
  fi
}

bench_host_link() {
  verilate host_link -O0 --top-module host_link_unit_tb tests/unit/host_link_unit_tb.sv \
    rtl/host_link.sv rtl/host_fifo.sv rtl/gray_pointer.sv rtl/sync_cell.sv rtl/reset_sync.sv
  echo "unit: host_link: running"
  simulate "$out/host_link/run.log" "PASS host_link_unit_tb" "$out/host_link/obj/host_link"
}

bench_config_parser() {
  verilate config_parser -O0 -DFUNCTIONAL -DUNIT_DELAY= --top-module config_parser_unit_tb \
    tests/unit/config_parser_unit_tb.sv rtl/config_parser.sv rtl/step_sequencer.sv rtl/clock_gate.sv \
    -v "$cell_primitives" -v "$cell_library"
  echo "unit: config_parser: running"
  simulate "$out/config_parser/run.log" "PASS config_parser_unit_tb" "$out/config_parser/obj/config_parser"
}

bench_step_sequencer() {
  verilate step_sequencer -O0 --top-module step_sequencer_unit_tb tests/unit/step_sequencer_unit_tb.sv \
    rtl/step_sequencer.sv
  echo "unit: step_sequencer: running"
  simulate "$out/step_sequencer/run.log" "PASS step_sequencer_unit_tb" "$out/step_sequencer/obj/step_sequencer"
}

bench_stator_model() {
  echo "unit: stator_model: writing vectors"
  python3 tests/unit/top_golden.py "$out/stator_model/vectors" > "$out/stator_model/golden.log"
  verilate stator_model -O0 --top-module stator_model_tb tests/unit/stator_model_tb.sv rtl/multiply_pkg.sv rtl/stator_model.sv
  echo "unit: stator_model: running"
  simulate "$out/stator_model/run.log" "stator_model_tb PASS" "$out/stator_model/obj/stator_model" \
    +vectors="$out/stator_model/vectors"
}

bench_mech_model() {
  echo "unit: mech_model: writing vectors"
  python3 tests/unit/top_golden.py "$out/mech_model/vectors" > "$out/mech_model/golden.log"
  verilate mech_model -O0 --top-module mech_model_tb tests/unit/mech_model_tb.sv rtl/multiply_pkg.sv rtl/mech_model.sv rtl/dac_output.sv
  echo "unit: mech_model: running"
  simulate "$out/mech_model/run.log" "mech_model_tb PASS" "$out/mech_model/obj/mech_model" \
    +vectors="$out/mech_model/vectors"
}

bench_bar_group() {
  echo "unit: bar_group: vectors, Verilator at S = 4 and 5, Icarus at S = 4"
  simulate "$out/bar_group/script.log" "bar_group unit: all runs passed" \
    tests/unit/bar_group_unit.sh "$out/bar_group"
}

# Run every committed case for its full length
bench_rotor_engine_smoke() {
  verilate rotor_engine_smoke -Os -DFUNCTIONAL -DUNIT_DELAY= --top-module rotor_engine_smoke_tb \
    tests/unit/rotor_engine_smoke_tb.sv "${top_rtl[@]}" views/gate_capture.v "$sram_512" "$sram_256" \
    -v "$cell_primitives" -v "$cell_library"
  local failures=0
  for case_name in workload decay vstep saturation angle63 leakage; do
    local steps
    steps=$((16#$(grep -m 1 -v "^//" "tests/cases/${case_name}_meta.hex")))
    echo "unit: rotor_engine_smoke: case $case_name, $steps steps"
    simulate "$out/rotor_engine_smoke/$case_name.log" "rotor_engine_smoke_tb PASS" \
      "$out/rotor_engine_smoke/obj/rotor_engine_smoke" +case="$case_name" +steps="$steps" ||
      failures=$((failures + 1))
  done
  [ "$failures" -eq 0 ]
}

# Check in four-state simulation that no control is unknown after reset
# The kit's SRAM models do not elaborate in Icarus, so the test models in tests/unit stand in.
bench_rotor_engine_reset() {
  echo "unit: rotor_engine_reset: building with Icarus"
  if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s rotor_engine_reset_tb -o "$out/rotor_engine_reset/reset.vvp" \
       tests/unit/rotor_engine_reset_tb.sv "${top_rtl[@]}" views/gate_capture.v \
       tests/unit/sky130_sram_2kbyte_1rw1r_32x512_8_test_model.sv \
       tests/unit/sky130_sram_1kbyte_1rw1r_32x256_8_test_model.sv \
       -l "$cell_primitives" -l "$cell_library" > "$out/rotor_engine_reset/build.log" 2>&1; then
    grep -m 5 -v "sorry:" "$out/rotor_engine_reset/build.log" || true
    echo "unit: rotor_engine_reset: build failed, see $out/rotor_engine_reset/build.log"
    return 1
  fi
  echo "unit: rotor_engine_reset: running"
  simulate "$out/rotor_engine_reset/run.log" "rotor_engine_reset_tb PASS" \
    vvp -n "$out/rotor_engine_reset/reset.vvp"
}

# Check the kit and the tools
missing=0
for file in "$cell_library" "$cell_primitives" "$sram_512" "$sram_256"; do
  if [ ! -f "$file" ]; then
    echo "unit: missing kit file $file, is PDK_ROOT set?"
    missing=1
  fi
done
for tool in verilator iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "unit: missing tool $tool"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "unit: 0 passed, ${#benches[@]} failed"
  exit 1
fi

# Run the benches
# Each bench runs in a subshell of its own with set -e, so it stops at its first failing command.
# Calling it inside an if or with || would switch set -e off for the whole bench.
passed=0
failed=0
start=$SECONDS
mkdir -p "$out"

for bench in "${benches[@]}"; do
  rm -rf "${out:?}/$bench"
  mkdir -p "$out/$bench"
  bench_start=$SECONDS
  set +e
  (
    set -e
    "bench_$bench"
  )
  status=$?
  set -e
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "unit: $bench passed in $((SECONDS - bench_start)) s"
  else
    failed=$((failed + 1))
    echo "unit: $bench FAILED"
  fi
done

echo "unit: finished in $((SECONDS - start)) s"
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
