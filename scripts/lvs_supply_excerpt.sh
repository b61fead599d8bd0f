#!/usr/bin/env bash
# Analog supplies in the top's LVS extraction
# Prints the lines of the sign-off extraction that carry VDDA and VSSA from the block's pins to
# gate_capture, fails if either supply joins anything else, and prints the LVS verdict.
set -uo pipefail
cd "$(dirname "$0")/.."
lvs=${LVS_DIR:-build/signoff/rotor_engine/lvs}
report=${LVS_REPORT:-build/signoff/rotor_engine/report.json}
def=${LVS_DEF:-build/rotor_engine/results/sky130hd/rotor_engine/eco3/6_final.def}
top=$lvs/rotor_engine.ext
fail() { echo "FAIL analog_supply_lvs: $*"; exit 1; }
[[ -f $top && -f $report && -f $def ]] || fail "missing $top, $report or $def"

# The extraction names its ports anew, so each supply's port is matched to the DEF pin by place
scale=$(awk '$1 == "scale" {print $4 / $2 / 100000; exit}' "$top")

# Find the macro's cell and its instance
master=$(grep -l '^node "VDDA"' "$lvs"/master*x.ext | head -n 1)
[[ -n $master ]] || fail "no extracted cell has a VDDA node"
cell=$(basename "$master" .ext)
instance=$(awk -v cell="$cell" '$1 == "use" && $2 == cell {print $3}' "$top")
[[ $(wc -w <<< "$instance") -eq 1 ]] || fail "expected one instance of $cell, found '$instance'"
echo "gate_capture is $cell, placed as $instance"

# Follow each supply from the macro pin to its port
for supply in VDDA VSSA; do
  net=$(awk -v pin="\"$instance/$supply\"" '$1 == "merge" && $2 == pin {gsub(/"/, "", $3); print $3}' "$top")
  [[ $(wc -w <<< "$net") -eq 1 ]] || fail "$instance/$supply joins '$net'"
  echo "$supply:"
  grep -n -E "\"$net\"" "$top" | cut -c 1-110
  grep -q -E "^port \"$net\" [0-9]+ -?[0-9]+ 0 -?[0-9]+ [0-9]+ " "$top" || fail "$supply net $net has no port on the south edge"
  port_x=$(awk -v net="\"$net\"" -v scale="$scale" '$1 == "port" && $2 == net {printf "%.2f", ($4 + $6) / 2 * scale}' "$top")
  pin_x=$(awk -v pin="$supply" '$1 == "-" && $2 == pin && /PIN/ == 0 {found = 1} found && /FIXED/ {gsub(/[()]/, ""); printf "%.2f", $3 / 1000; exit}' "$def")
  echo "  port $net centred at x = $port_x um on the south edge, DEF pin $supply at x = $pin_x um"
  [[ -n $pin_x && $port_x == "$pin_x" ]] || fail "$supply reaches port $net at x = $port_x um, not the DEF pin at '$pin_x' um"
  others=$(grep -E "\"$net\"" "$top" | grep -v -E "^(port|node) \"$net\"|^equiv \"$net\" \"probe[0-9]+x\"|^merge \"$instance/$supply\" \"$net\"" | wc -l)
  [[ $others -eq 0 ]] || fail "$supply net $net has $others other connections"
done

# Give the command's verdict on the same extraction
python3 - "$report" <<'PYTHON' || fail "no LVS verdict in $report"
import json, sys
lvs = json.load(open(sys.argv[1]))["checks"]["lvs"]
print("signoff lvs:", lvs["status"])
for item in lvs["items"]:
    if item["name"] in ("shorts", "opens", "top/rotor_engine"):
        print(f"  {item['name']}: {item['status']}, {item['text']}")
sys.exit(0 if lvs["status"] == "pass" else 1)
PYTHON
echo "PASS analog_supply_lvs: VDDA and VSSA run only from their own south pins to gate_capture"
