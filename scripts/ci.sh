#!/usr/bin/env bash
# Continuous integration checks
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Run the bench, lock and mutant checks of both levels
function_checks() {
  for level in rotor_engine bar_group; do
    echo "ci: sign-off lock, design, bench, coverage and mutants of $level"
    signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/function_$level
  done
}

# Run the partition flow to global placement and the early sign-off of both levels
flow_checks() {
  scripts/ci_flow.sh
  echo "ci: floorplan check on its bad cases"
  results=build/bar_group/results/sky130hd/bar_group/base
  CHECK_LEVEL=bar_group CHECK_ODB=$results/3_3_place_gp.odb CHECK_CONFIG=flow/bar_group/config.mk \
    CHECK_CASE=tests/cases/floorplan_bad_pin_side.tcl \
    openroad -no_splash -exit -threads 2 scripts/check_floorplan.tcl > build/ci/bad_pin_side.log 2>&1 || true
  grep -q "FAIL pin_sides" build/ci/bad_pin_side.log
  CHECK_LEVEL=bar_group CHECK_ODB=$results/3_3_place_gp.odb CHECK_CONFIG=tests/cases/floorplan_bad_layers.mk \
    openroad -no_splash -exit -threads 2 scripts/check_floorplan.tcl > build/ci/bad_layers.log 2>&1 || true
  grep -q "FAIL routing_layers" build/ci/bad_layers.log
  echo "ci: floorplan check failed on both bad cases, as it must"
  echo "ci: scan chain check on a broken chain"
  CHECK_ODB=$results/3_3_place_gp.odb CHECK_CASE=tests/cases/chains_bad_break.tcl SCAN_CHAINS="$(sed -n 's/^export SCAN_CHAINS = //p' flow/bar_group/config.mk)" \
    openroad -no_splash -exit -threads 2 scripts/check_chains.tcl > build/ci/bad_chain.log 2>&1 || true
  grep -q "FAIL chain_" build/ci/bad_chain.log
  echo "ci: scan chain check failed on the broken chain, as it must"
}

# Run the model and view tests
python_checks() {
  echo "ci: model, view and stage key tests"
  python3 -m pytest -q model/test_model.py tests/views/test_views.py tests/flow/test_stage_keys.py
  echo "ci: GDS antenna check on its cases"
  scripts/antenna_gds_cases.sh build/ci/antenna_gds
  echo "ci: unit benches"
  make unit
  echo "ci: formal proofs of the top's survivors and the partition's coupling count"
  formal/run.sh rotor_engine
  formal/run.sh bar_group coupling_cap coupling_cap_bad coupling_stream coupling_stream_bad
}

# Start the two long groups side by side
function_checks > build/ci/function.log 2>&1 &
function_pid=$!
flow_checks > build/ci/flow.log 2>&1 &
flow_pid=$!

python_checks

status=0
wait $function_pid || status=1
cat build/ci/function.log
wait $flow_pid || status=1
cat build/ci/flow.log

if [ $status -ne 0 ]; then
  echo "ci: FAILED"
  exit 1
fi
echo "ci: all checks passed"
