#!/usr/bin/env bash
# Layout targets outside the sign-off command
set -uo pipefail
cd "$(dirname "$0")/.."

bar_group_results=build/bar_group/results/sky130hd/bar_group/eco3
top_results=build/rotor_engine/results/sky130hd/rotor_engine/base
top_final=build/rotor_engine/results/sky130hd/rotor_engine/eco3
bar_group_odb=${BAR_GROUP_ODB:-$bar_group_results/6_final.odb}
top_odb=${TOP_ODB:-$top_final/6_final.odb}
grt_odb=${GRT_ODB:-$top_results/5_1_grt.odb}
grt_log=${GRT_LOG:-build/rotor_engine/logs/sky130hd/rotor_engine/base/5_1_grt.log}
grt_report=${GRT_REPORT:-build/rotor_engine/reports/sky130hd/rotor_engine/base/congestion.rpt}
partition_report=${PARTITION_REPORT:-build/signoff/bar_group/report.json}
top_report=${TOP_REPORT:-build/signoff/rotor_engine/report.json}
out=${CHECKS_OUT:-build/checks}
mkdir -p "$out"

openroad_run="openroad -no_splash -exit -threads 2"
names=()
results=()

# Run one check, which passes only with a zero exit and its own pass line
run_check() {
  local name=$1 verdict=$2
  shift 2
  echo "signoff-checks: $name"
  "$@" 2>&1 | tee "$out/$name.log"
  local status=${PIPESTATUS[0]}
  names+=("$name")
  if [[ $status -eq 0 ]] && grep -qx "$verdict" "$out/$name.log"; then
    results+=(PASS)
  else
    results+=(FAIL)
  fi
}

# Outline, utilization and scan of the partition
run_check bar_group_floorplan "FLOORPLAN CHECK PASS" \
  env CHECK_LEVEL=bar_group CHECK_ODB="$bar_group_odb" CHECK_CONFIG=flow/bar_group/config.mk CHECK_FINAL=1 \
  $openroad_run scripts/check_floorplan.tcl

# Halo, keep-out and analog supply of the top
run_check top_floorplan "FLOORPLAN CHECK PASS" \
  env CHECK_LEVEL=rotor_engine CHECK_ODB="$top_odb" CHECK_CONFIG=flow/rotor_engine/config.mk CHECK_FINAL=1 \
  $openroad_run scripts/check_floorplan.tcl

# Channels, routing over macros and SRAM drivers
run_check top_layout "LAYOUT CHECK PASS" \
  env CHECK_ODB="$top_odb" $openroad_run scripts/check_layout.tcl

# Drop split between the levels
run_check drop "DROP CHECK PASS" \
  python3 scripts/check_drop.py --partition "$partition_report" --top "$top_report"

# Global route overflow and congestion map
map_csv=$out/rotor_engine_congestion.csv
map_macros=$out/rotor_engine_macros.csv
rm -f "$map_csv" "$map_macros" "$out/rotor_engine_congestion.png"
echo "signoff-checks: GCell usage of $grt_odb"
CONGESTION_ODB="$grt_odb" CONGESTION_CSV="$map_csv" CONGESTION_MACROS="$map_macros" \
  $openroad_run scripts/congestion_map.tcl 2>&1 | tee "$out/congestion_usage.log"
run_check congestion "CONGESTION CHECK PASS" \
  python3 scripts/congestion_map.py --log "$grt_log" --report "$grt_report" \
  --csv "$map_csv" --macros "$map_macros" --png "$out/rotor_engine_congestion.png"

# Summary
echo
echo "signoff-checks: summary"
failed=0
for i in "${!names[@]}"; do
  printf '  %-20s %s\n' "${names[$i]}" "${results[$i]}"
  if [[ ${results[$i]} != PASS ]]; then
    failed=$((failed + 1))
  fi
done
if [[ $failed -gt 0 ]]; then
  echo "SIGNOFF CHECKS FAIL: $failed of ${#names[@]} checks missed"
  exit 1
fi
echo "SIGNOFF CHECKS PASS"
