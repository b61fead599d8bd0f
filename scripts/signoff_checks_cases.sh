#!/usr/bin/env bash
# Bad cases of the layout checks
set -uo pipefail
cd "$(dirname "$0")/.."

bar_group_odb=${BAR_GROUP_ODB:-build/bar_group/results/sky130hd/bar_group/base/3_place.odb}
top_odb=${TOP_ODB:-build/rotor_engine/results/sky130hd/rotor_engine/base/3_place.odb}
out=build/checks/cases
mkdir -p "$out"

openroad_run="openroad -no_splash -exit -threads 2"
cases=0
missed=0

declare -A exit_status

# Judge one expected line of a case's log
judge_case() {
  local name=$1 pattern=$2 log=$3 status=$4
  cases=$((cases + 1))
  local line
  line=$(grep -E -m 1 "$pattern" "$log")
  if [[ $status -ne 0 && -n $line ]]; then
    echo "  $name seen: $line" | cut -c 1-200
  else
    echo "  $name MISSED: exit $status, no line matching '$pattern' in $log"
    missed=$((missed + 1))
  fi
}

# Run one bad case, which must exit non-zero and print the expected line
expect() {
  local name=$1 pattern=$2
  shift 2
  echo "cases: $name"
  "$@" > "$out/$name.log" 2>&1
  exit_status[$name]=$?
  judge_case "$name" "$pattern" "$out/$name.log" "${exit_status[$name]}"
}

# Look for a further line in the log of an earlier case
expect_also() {
  local name=$1 pattern=$2 earlier=$3
  judge_case "$name" "$pattern" "$out/$earlier.log" "${exit_status[$earlier]}"
}

# Outline and utilization of the partition
expect outline "^FAIL outline: core 560.32 x 560.32 um" \
  env CHECK_LEVEL=bar_group CHECK_ODB="$bar_group_odb" CHECK_CONFIG=flow/bar_group/config.mk \
  CHECK_CASE=tests/cases/layout_bad_outline.tcl $openroad_run scripts/check_floorplan.tcl
expect_also utilization "^FAIL utilization: " outline

# Halo and analog supply of the top
expect macro_halo "^FAIL macro_halo: .*, [1-9][0-9]* cells within its 40 um halo" \
  env CHECK_LEVEL=rotor_engine CHECK_ODB="$top_odb" CHECK_CONFIG=flow/rotor_engine/config.mk \
  CHECK_CASE=tests/cases/floorplan_bad_halo.tcl $openroad_run scripts/check_floorplan.tcl
expect analog_supply "^FAIL analog_supply: .*VDDA reaches" \
  env CHECK_LEVEL=rotor_engine CHECK_ODB="$top_odb" CHECK_CONFIG=flow/rotor_engine/config.mk \
  CHECK_CASE=tests/cases/layout_bad_analog_supply.tcl $openroad_run scripts/check_floorplan.tcl

# Channels, routing over macros and SRAM drivers
expect channels "^FAIL channels: .*35.00 um between u_bar_group2 and u_bar_group3" \
  env CHECK_ODB="$top_odb" CHECK_CASE=tests/cases/layout_bad_channel.tcl $openroad_run scripts/check_layout.tcl
expect macro_routing_sram "^FAIL macro_routing: 1 shapes .*\(u_saturation_ram/u_sram 1\)" \
  env CHECK_ODB="$top_odb" CHECK_CASE=tests/cases/layout_bad_routing_sram.tcl $openroad_run scripts/check_layout.tcl
expect macro_routing_partition "^FAIL macro_routing: 1 shapes .*\(u_bar_group0 1\)" \
  env CHECK_ODB="$top_odb" CHECK_CASE=tests/cases/layout_bad_routing_partition.tcl $openroad_run scripts/check_layout.tcl
expect macro_routing_capture "^FAIL macro_routing: 1 shapes .*\(u_gate_capture 1\)" \
  env CHECK_ODB="$top_odb" CHECK_CASE=tests/cases/layout_bad_routing_capture.tcl $openroad_run scripts/check_layout.tcl
expect sram_drivers "^FAIL sram_drivers: .*worst [0-9.]+ um \(u_saturation_ram/u_sram/wmask0\[0\] from" \
  env CHECK_ODB="$top_odb" CHECK_CASE=tests/cases/layout_bad_driver.tcl $openroad_run scripts/check_layout.tcl

# Keep a wire that lands on its own pin out of the count
cases=$((cases + 1))
if grep -q "^FAIL macro_routing: .*u_slotting_ram" "$out/macro_routing_sram.log"; then
  echo "  pin_landing MISSED: the wire on u_slotting_ram/u_sram addr1[0] was counted"
  missed=$((missed + 1))
elif grep -q "^FAIL macro_routing: " "$out/macro_routing_sram.log"; then
  echo "  pin_landing seen: no u_slotting_ram/u_sram in the macro_routing line"
else
  echo "  pin_landing MISSED: no macro_routing line in $out/macro_routing_sram.log"
  missed=$((missed + 1))
fi

# Analog supplies in the top's LVS extraction
if [[ -d build/signoff/rotor_engine/lvs ]]; then
  tests/cases/lvs_bad_supply_short.sh build/signoff/rotor_engine/lvs "$out/lvs_bad_supply_short"
  expect analog_supply_lvs "^FAIL analog_supply_lvs: VDDA net .* other connections" \
    env LVS_DIR="$out/lvs_bad_supply_short" scripts/lvs_supply_excerpt.sh
else
  echo "  analog_supply_lvs MISSED: no sign-off LVS extraction in build/signoff/rotor_engine/lvs"
  cases=$((cases + 1))
  missed=$((missed + 1))
fi

# Drop split
expect drop_partition "^FAIL drop_partition: 1.80% in bar_group" \
  python3 scripts/check_drop.py --partition tests/cases/drop_bad_partition_bar_group.json \
  --top tests/cases/drop_bad_partition_rotor_engine.json
expect drop_sum "^FAIL drop_sum: 3.00%" \
  python3 scripts/check_drop.py --partition tests/cases/drop_bad_sum_bar_group.json \
  --top tests/cases/drop_bad_sum_rotor_engine.json
expect drop_unrun "^FAIL drop_top: no ir_drop_pct" \
  python3 scripts/check_drop.py --partition tests/cases/drop_bad_sum_bar_group.json \
  --top tests/cases/drop_bad_unrun_rotor_engine.json
expect drop_missing "^FAIL drop_partition: cannot read" \
  python3 scripts/check_drop.py --partition "$out/no_such_report.json" \
  --top tests/cases/drop_bad_sum_rotor_engine.json

# Global route overflow
expect global_route "^FAIL global_route: total overflow 15497" \
  python3 scripts/congestion_map.py --log tests/cases/layout_bad_grt.txt \
  --csv tests/cases/layout_bad_gcells.csv --macros tests/cases/layout_bad_gcells_macros.csv --png "$out/bad_gcells.png"
expect_also gcell_overflow "^FAIL gcell_overflow: 1 GCell layers over capacity" global_route
expect global_route_log "^FAIL global_route: no log" \
  python3 scripts/congestion_map.py --log "$out/no_such.log" \
  --csv tests/cases/layout_bad_gcells.csv --macros tests/cases/layout_bad_gcells_macros.csv --png "$out/no_log.png"

# Every input missing
expect missing_inputs "^SIGNOFF CHECKS FAIL: 5 of 5 checks missed" \
  env BAR_GROUP_ODB="$out/none.odb" TOP_ODB="$out/none.odb" GRT_ODB="$out/none.odb" GRT_LOG="$out/none.log" \
  PARTITION_REPORT="$out/none.json" TOP_REPORT="$out/none.json" CHECKS_OUT="$out/missing" scripts/signoff_checks.sh

# Summary
echo
if [[ $missed -gt 0 ]]; then
  echo "SIGNOFF CHECK CASES FAIL: $missed of $cases cases missed"
  exit 1
fi
echo "SIGNOFF CHECK CASES PASS: $cases cases"
