#!/usr/bin/env bash
# Partition mutant proofs
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${FORMAL_OUT:-build/formal/bar_group}

# Each task is a mutant with its proof file and the status that it must give
# A bad case is a second mutation that is not equivalent, so its proof must fail. A partition
# proof runs in three steps: the sequencing facts of the original copy, the relation of the
# two copies with those facts assumed, then the outputs with both assumed. An output run
# counts only because the runs before it passed, and any miss fails the whole script.
tasks=(
  "coupling_cap                  coupling_cap.sby     PASS"
  "coupling_cap_bad              coupling_cap.sby     FAIL"
  "coupling_stream               coupling_stream.sby  PASS"
  "coupling_stream_bad           coupling_stream.sby  FAIL"
  "bar_group_control             bar_group.sby        PASS"
  "drive_advance_helpers         bar_group.sby        PASS"
  "drive_advance                 bar_group.sby        PASS"
  "drive_advance_bad             bar_group.sby        FAIL"
  "current_ring1_helpers         bar_group.sby        PASS"
  "current_ring1                 bar_group.sby        PASS"
  "current_ring1_bad             bar_group.sby        FAIL"
  "scratch_operand_ring1_helpers bar_group.sby        PASS"
  "scratch_operand_ring1         bar_group.sby        PASS"
  "scratch_operand_ring1_bad     bar_group.sby        FAIL"
  "scratch_result_ring3_helpers  bar_group.sby        PASS"
  "scratch_result_ring3          bar_group.sby        PASS"
  "scratch_result_ring3_bad      bar_group.sby        FAIL"
)

# Run only the tasks named on the command line, if any
selected=("$@")

misses=0
mkdir -p "$out"
: > "$out/summary.txt"

# Write every mutated copy first, since a control or helper run may read another task's copy
for mutation in $(python3 formal/bar_group/mutate.py --list); do
  python3 formal/bar_group/mutate.py "$mutation" "$out/mutants/$mutation" > /dev/null
done

for entry in "${tasks[@]}"; do
  read -r task file expected <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $task "* ]]; then
    continue
  fi

  # Run the proof
  echo "formal: $task ($file), expecting $expected"
  start=$(date +%s)
  rm -rf "${out:?}/$task"
  sby -f "formal/bar_group/$file" -d "$out/$task" "$task" > "$out/$task.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))

  status=$( (head -n 1 "$out/$task/status" 2>/dev/null || true) | awk '{print $1}')
  status=${status:-ERROR}
  if [ "$status" = "$expected" ]; then
    verdict=ok
  else
    verdict=MISS
    misses=$((misses + 1))
  fi
  line=$(printf "%-26s %-8s expected %-4s %5d s  %s" "$task" "$status" "$expected" "$seconds" "$verdict")
  echo "formal: $line"
  echo "$line" >> "$out/summary.txt"
done

if [ "$misses" -ne 0 ]; then
  echo "formal: FAIL, $misses task(s) did not give the expected status (logs in $out)"
  exit 1
fi
echo "formal: PASS"
