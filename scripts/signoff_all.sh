#!/usr/bin/env bash
# Sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
results_bar=build/bar_group/results/sky130hd/bar_group/eco3
results_top=build/rotor_engine/results/sky130hd/rotor_engine/eco3
failed=()

# Start one step in the background, logged on its own
declare -A pids
start() {
  local name=$1
  shift
  echo "signoff: $name started"
  "$@" > build/signoff_logs/$name.log 2>&1 &
  pids[$name]=$!
}

# Wait for every started step and remember each failure
finish() {
  for name in "${!pids[@]}"; do
    if wait "${pids[$name]}"; then
      echo "signoff: $name passed"
    else
      echo "signoff: $name FAILED (build/signoff_logs/$name.log)"
      failed+=("$name")
    fi
    tail -n 3 build/signoff_logs/$name.log
  done
  pids=()
}

# Run the command at the partition first, since the top's LVS reads the partition's verdict
start signoff_bar_group signoff run signoff/bar_group.toml --out build/signoff/bar_group

# Trace the chains in the final databases meanwhile
start chains_bar_group env CHECK_ODB=$results_bar/6_final.odb \
  SCAN_CHAINS="$(sed -n 's/^export SCAN_CHAINS = //p' flow/bar_group/config.mk)" \
  openroad -no_splash -exit -threads 2 scripts/check_chains.tcl
start chains_rotor_engine env CHECK_ODB=$results_top/6_final.odb \
  SCAN_CHAINS="$(sed -n 's/^export SCAN_CHAINS = //p' flow/rotor_engine/config.mk)" \
  openroad -no_splash -exit -threads 2 scripts/check_chains.tcl

# Measure the clock balance at the macros
for corner in slow fast; do
  start clock_balance_$corner env CHECK_CORNER=$corner CHECK_ODB=$results_top/6_final.odb \
    CHECK_SPEF=$results_top/6_final.spef openroad -no_splash -exit -threads 2 scripts/clock_balance.tcl
done

finish
start signoff_rotor_engine signoff run signoff/rotor_engine.toml --out build/signoff/rotor_engine
finish

# Run the own scripts, which read the sign-off netlists, parasitics and reports
start scan_flush scripts/scan_flush.sh
start reset_xcheck scripts/reset_xcheck.sh
start flat_timing scripts/flat_timing.sh build/flat_timing
start layout_checks scripts/signoff_checks.sh
start analog_supply_lvs scripts/lvs_supply_excerpt.sh
finish

if [ ${#failed[@]} -ne 0 ]; then
  echo "signoff: failed: ${failed[*]}"
  exit 1
fi
echo "signoff: every step passed"
