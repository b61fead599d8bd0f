#!/usr/bin/env bash
# GDS antenna check on its test layouts
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/antenna_gds/cases}
mkdir -p "$out"
lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
python=${PYTHON_EXE:-python3}
missed=0

# Write the layouts
if ! "$python" tests/cases/antenna_cases.py "$out" > "$out/layouts.log" 2>&1; then
  echo "antenna_gds_cases: FAIL, cannot write the layouts (see $out/layouts.log)"
  exit 1
fi

# Run one layout, and keep the status and log
measure() {
  local name=$1 gds=${2:-$out/$1.gds} rules=${3:-$lef}
  shift $(($# < 3 ? $# : 3))
  echo "antenna_gds_cases: running $name"
  timeout 600 "$python" scripts/antenna_gds.py "$gds" antenna_case "$rules" "$out/$name.rpt" 1 "$@" \
    > "$out/$name.log" 2>&1
}

# Require the status, a violation or error line and the last line, so that a crash or a time-out does not count
judge() {
  local name=$1 status=$2 expected=$3 pattern=$4 last=$5 log=$out/$1.log
  if [ "$status" -eq "$expected" ] && grep -Eq "$pattern" "$log" && tail -n 1 "$log" | grep -Eq "$last"; then
    echo "PASS $name: $(grep -Em1 "$pattern" "$log" | cut -c1-150)"
    echo "     $(tail -n 1 "$log" | cut -c1-150)"
  else
    echo "FAIL $name: status $status (expected $expected), or no line matching '$pattern' and last line '$last' in $log"
    missed=1
  fi
}

# Gate of 0.2 um2 on 100 x 0.3 um of met3 that meets its driver only on met4:
# 2 x (100 + 0.3) um x 0.8 um / 0.2 um2 = 802.4 against 400 without diffusion
measure met4_driver
judge met4_driver $? 1 "^VIOLATION met3 ratio 802\.4 limit 400\.0 .*\| top \|.*\| net data_in " \
  "^FAIL antenna_gds: 1 violations \(0 inside a macro, 0 across a macro edge, 1 in the top"

# Diode of 0.25 um2 beside the gate lifts the met3 limit to 2609 + (0.25 - 0.0225) x 8991 / 22.4775 = 2700
measure diode
judge diode $? 0 "^antenna_gds: met3: 0 over the limit" "^PASS antenna_gds: 0 violations"

# Driver drain of 1.0 um2 joined on met2, so the met3 piece has a limit of 3000
measure met2_driver
judge met2_driver $? 0 "^antenna_gds: met3: 0 over the limit" "^PASS antenna_gds: 0 violations"

# Gate inside a child cell, its landing merged into the parent's long wire, same 802.4
measure child_gate
judge child_gate $? 1 "^VIOLATION met3 ratio 802\.4 limit 400\.0 .*\| across u_receiver \(receiver_macro\) \|" \
  "^FAIL antenna_gds: 1 violations \(0 inside a macro, 1 across a macro edge, 0 in the top"

# Gate of 0.2 um2 on 100 x 0.4 um of li1: 2 x (100 + 0.4) um x 0.1 um / 0.2 um2 = 100.4 against 75
measure long_li1
judge long_li1 $? 1 "^VIOLATION li1 ratio 100\.4 limit 75\.0 .*\| top \|" \
  "^FAIL antenna_gds: 1 violations \(0 inside a macro, 0 across a macro edge, 1 in the top"

# The met4_driver net wholly inside a partition instance
measure partition_inside
judge partition_inside $? 1 "^VIOLATION met3 ratio 802\.4 limit 400\.0 .*\| inside u_bar_group0 \(bar_group\) \|.*\| net u_bar_group0/bit_line " \
  "^FAIL antenna_gds: 1 violations \(1 inside a macro, 0 across a macro edge, 0 in the top"

# The same net inside an SRAM macro is listed in its own section and does not fail
measure sram_inside
judge sram_inside $? 0 "^SRAM VIOLATION met3 ratio 802\.4 limit 400\.0 .*\| inside u_ram \(sky130_sram_case\) \|" \
  "^PASS antenna_gds: 0 violations \(.*, 1 inside SRAM macros"
grep -q "^SRAM VIOLATION" "$out/sram_inside.rpt" || { echo "FAIL sram_inside: no SRAM section line in $out/sram_inside.rpt"; missed=1; }

# An empty box cell: its output pin's wire to a gate counts no diffusion, 802.4 as above
measure black_box
judge black_box $? 1 "^VIOLATION met3 ratio 802\.4 limit 400\.0 .*\| top \|.*\| net box_out " \
  "^FAIL antenna_gds: 1 violations \(0 inside a macro, 0 across a macro edge, 1 in the top"

# With its abstract, the output pin's 0.891 um2 lifts that limit to 2956.4 and the input pin's
# 0.2475 um2 gate carries 160.48 um2 of side area: 160.48 / 0.2475 = 648.4
measure black_box_abstract "$out/black_box.gds" "$lef" --abstract "$out/capture_box.lef"
judge black_box_abstract $? 1 "^VIOLATION met3 ratio 648\.4 limit 400\.0 .*\| across u_box \(capture_box\) \|.*\| gates u_box/din \(capture_box abstract\)" \
  "^FAIL antenna_gds: 1 violations \(0 inside a macro, 1 across a macro edge, 0 in the top"

# A top wire ending on the pin-purpose part of a macro pin joins the macro's gate through it:
# 100 + 0.8 + 0.2 um of met3 in one 0.3 um strip, 2 x (101 + 0.3) um x 0.8 um / 0.2 um2 = 810.4
measure pin_join
judge pin_join $? 1 "^VIOLATION met3 ratio 810\.4 limit 400\.0 .*\| across u_receiver \(receiver_macro\) \|" \
  "^FAIL antenna_gds: 1 violations \(0 inside a macro, 1 across a macro edge, 0 in the top"

# On drawing alone the top wire has no gate and the macro's own piece is short
measure pin_join_drawing "$out/pin_join.gds" "$lef" --drawing-only
judge pin_join_drawing $? 0 "^antenna_gds: met3: 1 pin-purpose shapes reach beyond drawing \(0\.138 um2\), not joined" \
  "^PASS antenna_gds: 0 violations"

# Rules without the met3 table must stop the check
sed '/^LAYER met3$/,/^END met3$/{/ANTENNADIFFSIDEAREARATIO/d}' "$lef" > "$out/no_met3_rule.tlef"
measure no_met3_rule "$out/met2_driver.gds" "$out/no_met3_rule.tlef"
judge no_met3_rule $? 2 "cannot parse the antenna ratio of met3" "^FAIL antenna_gds: cannot parse the antenna ratio of met3"

# A missing layout must stop the check
measure missing_gds "$out/none.gds"
judge missing_gds $? 2 "missing file" "^FAIL antenna_gds: missing file .*none\.gds"

if [ "$missed" -ne 0 ]; then
  echo "antenna_gds_cases: FAIL"
  exit 1
fi
echo "antenna_gds_cases: PASS"
