#!/usr/bin/env bash
# Flat timing in both modes at both corners
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/flat_timing}
limit=${FLAT_TIMEOUT:-3600}
sessions=("func ss_100C_1v60" "func ff_n40C_1v95" "shift ss_100C_1v60" "shift ff_n40C_1v95")

# Start the four sessions side by side, one thread each
pids=()
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  folder=$out/$mode/$corner
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "flat_timing: starting $mode at $corner, log in $folder/sta.log"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$folder \
    timeout "$limit" sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$folder/sta.log" 2>&1 &
  pids+=($!)
done

# Wait for each session and keep its exit status
status=()
for index in "${!sessions[@]}"; do
  wait "${pids[$index]}"
  status[$index]=$?
  echo "flat_timing: ${sessions[$index]} finished with status ${status[$index]}"
done

# Look up one figure of a session, or a dash
figure() {
  awk -F '\t' -v key="$2" '$1 == key { print $2; found = 1 } END { if (!found) print "-" }' "$1/summary.tsv" 2>/dev/null || echo "-"
}

# Print the slack and skew tables
{
  echo
  echo "Worst slack in ns (classes as setup / hold)"
  format="%-6s %-13s %8s %8s  %-17s %-17s %-17s %-17s\n"
  printf "$format" mode corner setup hold gate_capture sram_read sram_input boundary
  for session in "${sessions[@]}"; do
    read -r mode corner <<< "$session"
    folder=$out/$mode/$corner
    row=("$mode" "$corner" "$(figure "$folder" setup)" "$(figure "$folder" hold)")
    for class in gate_capture sram_read sram_input boundary; do
      row+=("$(figure "$folder" ${class}_setup) / $(figure "$folder" ${class}_hold)")
    done
    printf "$format" "${row[@]}"
  done

  echo
  echo "Partition boundary by port group in ns (setup / hold, measured only)"
  format="%-6s %-13s %-15s %-15s %-15s %-15s %-15s\n"
  printf "$format" mode corner coupling stator_factor reset flux scan
  for session in "${sessions[@]}"; do
    read -r mode corner <<< "$session"
    folder=$out/$mode/$corner
    row=("$mode" "$corner")
    for group in coupling stator_factor reset flux scan; do
      row+=("$(figure "$folder" boundary_${group}_setup) / $(figure "$folder" boundary_${group}_hold)")
    done
    printf "$format" "${row[@]}"
  done

  echo
  echo "Clock skew in ns (partition less top registers, interface registers less gate_capture)"
  format="%-6s %-13s %-20s %-20s\n"
  printf "$format" mode corner boundary gate_capture
  for session in "${sessions[@]}"; do
    read -r mode corner <<< "$session"
    folder=$out/$mode/$corner
    printf "$format" "$mode" "$corner" \
      "$(figure "$folder" boundary_skew_min) to $(figure "$folder" boundary_skew_max)" \
      "$(figure "$folder" gate_capture_skew_min) to $(figure "$folder" gate_capture_skew_max)"
  done
  echo
} | tee "$out/summary.txt"

# Collect every failure, including sessions that stopped without a verdict
failures=""
for index in "${!sessions[@]}"; do
  read -r mode corner <<< "${sessions[$index]}"
  folder=$out/$mode/$corner
  verdict=$(figure "$folder" verdict)
  if [ "${status[$index]}" -eq 124 ]; then
    failures+="FAIL $mode $corner: timed out after $limit s, see $folder/sta.log"$'\n'
  elif [ "$verdict" = "-" ]; then
    failures+="FAIL $mode $corner: no verdict (status ${status[$index]}), see $folder/sta.log"$'\n'
  elif [ "$verdict" != PASS ]; then
    failures+=$(awk -F '\t' -v session="$mode $corner" '$1 == "fail" { print "FAIL " session ": " $2 }' "$folder/summary.tsv")$'\n'
  elif [ "${status[$index]}" -ne 0 ]; then
    failures+="FAIL $mode $corner: status ${status[$index]} after a PASS verdict, see $folder/sta.log"$'\n'
  fi
done

if [ -n "$failures" ]; then
  printf "%s" "$failures" | tee -a "$out/summary.txt"
  echo "flat_timing: FAIL, reports in $out" | tee -a "$out/summary.txt"
  exit 1
fi
echo "flat_timing: PASS, reports in $out" | tee -a "$out/summary.txt"
