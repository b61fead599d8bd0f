#!/usr/bin/env bash
# SRAM access-time budget at the slow and fast corners
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/sram_budget}
limit=${SRAM_BUDGET_TIMEOUT:-3600}
corners=(ss_100C_1v60 ff_n40C_1v95)
mkdir -p "$out"

# Measure the standard cells' ratios between corners
echo "sram_budget: measuring the corner ratios"
python3 scripts/sram_budget_ratios.py --out "$out/ratios.tsv" > "$out/ratios.txt" 2>&1
ratio_status=$?
cat "$out/ratios.txt"
if [ "$ratio_status" -ne 0 ]; then
  echo "sram_budget: FAIL, the ratios could not be measured"
  exit 1
fi

# Time both corners side by side, one thread each, and keep each session's status
for corner in "${corners[@]}"; do
  rm -rf "$out/$corner"
  mkdir -p "$out/$corner"
  echo "sram_budget: starting $corner, log in $out/$corner/sta.log"
  (
    FLAT_CORNER=$corner SRAM_BUDGET_OUT=$out/$corner SRAM_BUDGET_RATIOS=$out/ratios.tsv \
      timeout "$limit" sta -no_splash -threads 1 -exit scripts/sram_budget.tcl > "$out/$corner/sta.log" 2>&1
    echo $? > "$out/$corner/status"
  ) &
done
wait

# Look up one figure of a session, or a dash
figure() {
  awk -F '\t' -v key="$2" '$1 == key { print $2; found = 1 } END { if (!found) print "-" }' "$1/summary.tsv" 2>/dev/null || echo "-"
}

# Print the budgets and the slack before and after scaling
{
  for corner in "${corners[@]}"; do
    echo
    cat "$out/$corner/budget.rpt" 2>/dev/null || echo "no budget at $corner"
  done
  echo
  echo "Worst slack in ns, sign-off derate / scaled arcs (read data and inputs, setup at ss, hold at ff)"
  format="%-18s %-17s %-17s %-17s %-17s\n"
  printf "$format" instance "read setup" "input setup" "read hold" "input hold"
  instances=$(awk -F '\t' '$1 ~ /_read_setup_signoff$/ { sub(/_read_setup_signoff$/, "", $1); print $1 }' \
    "$out/ss_100C_1v60/summary.tsv" 2>/dev/null)
  for instance in $instances; do
    row=("$instance")
    for pair in "ss_100C_1v60 read_setup" "ss_100C_1v60 input_setup" "ff_n40C_1v95 read_hold" "ff_n40C_1v95 input_hold"; do
      read -r corner class <<< "$pair"
      row+=("$(figure "$out/$corner" ${instance}_${class}_signoff) / $(figure "$out/$corner" ${instance}_$class)")
    done
    printf "$format" "${row[@]}"
  done
  echo
} | tee "$out/summary.txt"

# Judge each session by its status and verdict; status 124 is a time-out
failed=0
for corner in "${corners[@]}"; do
  status=$(cat "$out/$corner/status" 2>/dev/null || echo none)
  verdict=$(figure "$out/$corner" verdict)
  echo "sram_budget: $corner finished with status $status, verdict $verdict" | tee -a "$out/summary.txt"
  if [ "$status" != 0 ] || [ "$verdict" != PASS ]; then
    failed=1
    grep -E '^FAIL' "$out/$corner/sta.log" | head -n 20 | sed "s/^/$corner: /" | tee -a "$out/summary.txt"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "sram_budget: FAIL, reports in $out" | tee -a "$out/summary.txt"
  exit 1
fi
echo "sram_budget: PASS, reports in $out" | tee -a "$out/summary.txt"
