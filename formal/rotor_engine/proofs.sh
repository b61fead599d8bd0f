#!/usr/bin/env bash
# Top-level mutant proofs

set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="$root/build/formal/rotor_engine"
export TMPDIR=/tmp

all_proofs=(multiplier_range torque_clamp magnitude_alpha coupling_count lockstep top_contract flux_last)
proofs=("${@:-${all_proofs[@]}}")
limit=1800
failures=0

mkdir -p "$out"
cd "$here" || exit 1
cases="$(python3 mutate.py --cases)"

for proof in "${proofs[@]}"; do
  if [[ ! -f "$proof.sby" ]]; then
    echo "proofs.sh: no proof named $proof"
    failures=$((failures + 1))
    continue
  fi

  # Write the mutant and its bad case from the RTL
  for case in "$proof" "${proof}_bad"; do
    grep -qx "$case" <<< "$cases" || continue
    if ! python3 mutate.py "$case" "$out/mutants/$case"; then
      echo "proofs.sh: $case: mutated copy not written"
      failures=$((failures + 1))
      continue 2
    fi
  done

  # Run each task: the prove task must pass, every other task must fail
  tasks="$(sed -n '/^\[tasks\]/,/^\[/p' "$proof.sby" | grep -v '^\[' | grep -v '^$')"
  if [[ -z "$tasks" ]]; then
    echo "proofs.sh: $proof: no tasks"
    failures=$((failures + 1))
    continue
  fi
  for task in $tasks; do
    expected=FAIL
    [[ "$task" == prove ]] && expected=PASS
    workdir="$out/${proof}_$task"
    log="$out/${proof}_$task.log"
    echo "proofs.sh: $proof $task: running, expecting $expected"
    started=$SECONDS
    timeout "$limit" sby -f -d "$workdir" "$proof.sby" "$task" > "$log" 2>&1
    status="$( (head -n 1 "$workdir/status" 2>/dev/null || true) | cut -d ' ' -f 1)"
    [[ -n "$status" ]] || status="NO RESULT"
    elapsed=$((SECONDS - started))
    if [[ "$status" == "$expected" ]]; then
      echo "proofs.sh: $proof $task: $status as expected, $elapsed s"
    else
      echo "proofs.sh: $proof $task: $status, expected $expected, $elapsed s (log $log)"
      failures=$((failures + 1))
    fi
  done
done

if ((failures > 0)); then
  echo "proofs.sh: $failures unexpected results"
  exit 1
fi
echo "proofs.sh: ${#proofs[@]} proofs, every result as expected"
