#!/usr/bin/env bash
# SRAM budget on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/sram_budget/cases}
mkdir -p "$out"
missed=0

# Require status 1 and the expected failure line, so that a crash or a time-out does not count
judge() {
  local name=$1 status=$2 pattern=$3 log=$4
  if [ "$status" -eq 1 ] && grep -Eq "$pattern" "$log"; then
    echo "PASS $name: $(grep -Em1 "$pattern" "$log")"
  else
    echo "FAIL $name: status $status, no line matching '$pattern' in $log"
    missed=1
  fi
}

# Read a slow-corner Liberty whose table is one value short
echo "sram_budget_cases: running bad_table"
python3 scripts/sram_budget_ratios.py --slow tests/cases/sram_budget_bad_table.lib \
  --out "$out/bad_table.tsv" > "$out/bad_table.log" 2>&1
judge bad_table $? "^FAIL ratios: .*inv_1 A to Y cell_fall has 3 values for a 2 x 2 table" "$out/bad_table.log"

# Read a ratio file with a word in place of the slow ratio
echo "sram_budget_cases: running bad_ratios"
FLAT_CORNER=ss_100C_1v60 SRAM_BUDGET_OUT=$out/bad_ratios SRAM_BUDGET_RATIOS=tests/cases/sram_budget_bad_ratios.tsv \
  timeout 600 sta -no_splash -threads 1 -exit scripts/sram_budget.tcl > "$out/bad_ratios.log" 2>&1
judge bad_ratios $? "^FAIL sram_budget ss_100C_1v60: cannot parse .slow.two. in " "$out/bad_ratios.log"

# Scale the SRAM arcs by 8, which no half-cycle read can meet
echo "sram_budget_cases: running slow_ratios"
FLAT_CORNER=ss_100C_1v60 SRAM_BUDGET_OUT=$out/slow_ratios SRAM_BUDGET_RATIOS=tests/cases/sram_budget_slow_ratios.tsv \
  timeout 1800 sta -no_splash -threads 1 -exit scripts/sram_budget.tcl > "$out/slow_ratios.log" 2>&1
judge slow_ratios $? "^FAIL func ss_100C_1v60: u_coupling_ram[0-3] dout[01]\[[0-9]+\]: slack -[0-9.]+ ns" "$out/slow_ratios.log"

if [ "$missed" -ne 0 ]; then
  echo "sram_budget_cases: FAIL"
  exit 1
fi
echo "sram_budget_cases: PASS"
