#!/usr/bin/env bash
# Top-level mutant proofs

set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="$root/build/formal/rotor_engine"
export TMPDIR=/tmp

all_proofs=(magnitude_alpha coupling_count)
proofs=("${@:-${all_proofs[@]}}")
limit=1800
failures=0

mkdir -p "$out"
cd "$here" || exit 1

for proof in "${proofs[@]}"; do
  if [[ ! -f "$proof.sby" ]]; then
    echo "run.sh: no proof named $proof"
    failures=$((failures + 1))
    continue
  fi

  # Write the mutant and its bad case from the RTL
  for case in "$proof" "${proof}_bad"; do
    if ! python3 mutate.py "$case" "$out/mutants/$case"; then
      echo "run.sh: $case: mutated copy not written"
      failures=$((failures + 1))
      continue 2
    fi
  done

  # Prove the mutant equivalent, then see the bad case fail
  for task in mutant bad; do
    expected=PASS
    [[ "$task" == bad ]] && expected=FAIL
    workdir="$out/${proof}_$task"
    echo "run.sh: $proof $task: running, expecting $expected"
    started=$SECONDS
    timeout "$limit" sby -f -d "$workdir" "$proof.sby" "$task" > "$out/${proof}_$task.log" 2>&1
    status="$(head -n 1 "$workdir/status" 2>/dev/null | cut -d ' ' -f 1)"
    [[ -n "$status" ]] || status="NO RESULT"
    elapsed=$((SECONDS - started))
    if [[ "$status" == "$expected" ]]; then
      echo "run.sh: $proof $task: $status as expected, $elapsed s"
    else
      echo "run.sh: $proof $task: $status, expected $expected, $elapsed s (log $out/${proof}_$task.log)"
      failures=$((failures + 1))
    fi
  done
done

if ((failures > 0)); then
  echo "run.sh: $failures unexpected results"
  exit 1
fi
echo "run.sh: all ${#proofs[@]} proofs as expected"
