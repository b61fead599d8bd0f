#!/usr/bin/env bash
# Worst-path excerpts of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

# Run the bad cases instead, each of which must fail with its own line
if [ "${1:-}" = "--cases" ]; then
  release=$(realpath "${2:-build}")
  cases=${3:-build/worst_paths_cases}
  failed=0

  # Link the release inputs into a build folder of the case's own
  link_inputs() {
    local folder=$1
    rm -rf "$folder"
    mkdir -p "$folder"
    ln -s "$release/bar_group" "$release/flat_timing" "$folder/"
    for level in bar_group rotor_engine; do
      mkdir -p "$folder/signoff/$level/parasitics"
      ln -s "$release/signoff/$level/layout" "$release/signoff/$level/report.json" "$folder/signoff/$level/"
      ln -s "$release/signoff/$level/parasitics/"*.spef "$folder/signoff/$level/parasitics/"
    done
  }

  # Run one session on a case's build folder and require its failure line
  expect_failure() {
    local name=$1 session=$2 pattern=$3
    local log=$cases/$name.log
    echo "worst_paths: running case $name"
    WORST_PATHS_SESSIONS=$session "$0" "$cases/$name/build" "$cases/$name/out" > "$log" 2>&1
    local status=$? line
    if [ "$status" -ne 1 ]; then
      echo "FAIL $name: status $status where a failure (1) was expected, see $log"
      failed=1
    elif ! line=$(grep -Em1 "$pattern" "$log"); then
      echo "FAIL $name: no line matching '$pattern' in $log"
      failed=1
    else
      echo "PASS $name: $line"
    fi
  }

  # A top SPEF that was never written
  link_inputs "$cases/bad_missing_spef/build"
  rm "$cases/bad_missing_spef/build/signoff/rotor_engine/parasitics/ss_100C_1v60.spef"
  expect_failure bad_missing_spef rotor_engine:func:ss_100C_1v60 \
    "^FAIL rotor_engine func ss_100C_1v60: missing input .*/signoff/rotor_engine/parasitics/ss_100C_1v60.spef$"

  # The partition's SPEF in place of the top's
  link_inputs "$cases/bad_swapped_spef/build"
  ln -sf "$release/signoff/bar_group/parasitics/ss_100C_1v60.spef" \
    "$cases/bad_swapped_spef/build/signoff/rotor_engine/parasitics/ss_100C_1v60.spef"
  expect_failure bad_swapped_spef rotor_engine:func:ss_100C_1v60 \
    "^FAIL rotor_engine func ss_100C_1v60: .*ss_100C_1v60.spef is the SPEF of bar_group, expected rotor_engine$"

  # A sign-off record whose setup slack the database does not give
  link_inputs "$cases/bad_figure/build"
  ln -sf "$PWD/tests/cases/worst_paths_bad_figure.json" "$cases/bad_figure/build/signoff/bar_group/report.json"
  expect_failure bad_figure bar_group:func:ss_100C_1v60 \
    "^FAIL bar_group func ss_100C_1v60: worst setup slack 0.122 ns differs from 0.500 ns"

  # A path report with a line that the reader does not know
  link_inputs "$cases/bad_report/build"
  WORST_PATH_REPORT=$PWD/tests/cases/worst_paths_bad_report.rpt expect_failure bad_report bar_group:func:ss_100C_1v60 \
    "^FAIL bar_group func ss_100C_1v60: 1 lines of the path report are not understood, first '\\[WARNING STA-1010\\]"

  if [ "$failed" -ne 0 ]; then
    echo "worst_paths cases: FAIL"
    exit 1
  fi
  echo "worst_paths cases: PASS"
  exit 0
fi

build=${1:-build}
out=${2:-build/worst_paths}
limit=${WORST_PATHS_TIMEOUT:-1800}
run=${WORST_PATHS_RUN:-}
default_sessions="bar_group:func:ss_100C_1v60 bar_group:func:ff_n40C_1v95
  bar_group:shift:ss_100C_1v60 bar_group:shift:ff_n40C_1v95
  rotor_engine:func:ss_100C_1v60 rotor_engine:func:ff_n40C_1v95
  rotor_engine:shift:ss_100C_1v60 rotor_engine:shift:ff_n40C_1v95
  flat:func:ss_100C_1v60"
read -r -a sessions <<< "$(echo ${WORST_PATHS_SESSIONS:-$default_sessions})"
mkdir -p "$out"

# Run one session, the flat one in sta and each level on its database in openroad
start() {
  local level=$1 mode=$2 corner=$3
  local folder=$out/$level/$mode/$corner
  local tool=(openroad -no_splash -no_init -threads 1 -exit)
  if [ "$level" = flat ]; then
    tool=(sta -no_splash -threads 1 -exit)
  fi
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "worst_paths: starting $level $mode at $corner, log in $folder/session.log"
  (
    WORST_LEVEL=$level WORST_MODE=$mode WORST_CORNER=$corner WORST_BUILD=$build WORST_OUT=$folder \
      timeout "$limit" "${tool[@]}" scripts/worst_paths.tcl > "$folder/session.log" 2>&1
    echo $? > "$folder/status"
  ) &
}

# Keep two sessions running at a time
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  start ${session//:/ }
done
wait

# Collect each session's verdict, including those that stopped without one
failures=""
failed_levels=" "
for session in "${sessions[@]}"; do
  read -r level mode corner <<< "${session//:/ }"
  folder=$out/$level/$mode/$corner
  status=$(cat "$folder/status" 2>/dev/null || echo none)
  verdict=$(awk -F '\t' '$1 == "verdict" { print $2 }' "$folder/summary.tsv" 2>/dev/null)
  echo "worst_paths: $level $mode $corner finished with status $status, verdict ${verdict:-none}"
  problem=""
  if [ "$status" = 124 ]; then
    problem="FAIL $level $mode $corner: timed out after $limit s, see $folder/session.log"
  elif [ -z "$verdict" ]; then
    problem="FAIL $level $mode $corner: no verdict (status $status), see $folder/session.log"
  elif [ "$verdict" != PASS ]; then
    problem=$(awk -F '\t' -v session="$level $mode $corner" '$1 == "fail" { print "FAIL " session ": " $2 }' "$folder/summary.tsv")
  elif [ "$status" != 0 ]; then
    problem="FAIL $level $mode $corner: status $status after a PASS verdict, see $folder/session.log"
  elif [ ! -s "$folder/section.txt" ]; then
    problem="FAIL $level $mode $corner: no excerpt in $folder/section.txt"
  fi
  if [ -n "$problem" ]; then
    failures+="$problem"$'\n'
    failed_levels+="$level "
  fi
done

# Name a file with the first digits of its SHA-256
fingerprint() {
  printf "  %-58s %s\n" "$1" "$(sha256sum "$1" | cut -c1-16)"
}

# Write the excerpt of every level whose sessions all passed
commit=$(git describe --always --dirty 2>/dev/null || echo unknown)
for level in bar_group rotor_engine flat; do
  chosen=()
  for session in "${sessions[@]}"; do
    [ "${session%%:*}" = "$level" ] && chosen+=("$session")
  done
  if [ "${#chosen[@]}" -eq 0 ] || [[ "$failed_levels" == *" $level "* ]]; then
    continue
  fi
  excerpt=$out/worst_paths_$level.txt
  {
    if [ "$level" = flat ]; then
      echo "Worst paths of rotor_engine with its four bar_group partitions, timed flat"
    else
      echo "Worst paths of $level"
    fi
    echo
    echo "Written by scripts/worst_paths.sh at commit $commit from the build folder $build${run:+ ($run)}."
    if [ "$level" = flat ]; then
      echo "Timed in sta on both levels' sign-off netlists and SPEFs with the top's SDC, as the flat timing"
      echo "script reads them, and with sign-off's derates and checks."
    else
      echo "Timed in openroad on the level's sign-off database, with its SPEF, SDC, derates and checks as"
      echo "sign-off reads them."
    fi
    echo
    echo "Inputs (SHA-256, first 16 digits)"
    if [ "$level" = flat ]; then
      for file in layout/final.v parasitics/ss_100C_1v60.spef; do
        fingerprint "$build/signoff/bar_group/$file"
        fingerprint "$build/signoff/rotor_engine/$file"
      done
      echo
      echo "Each worst slack is checked against $build/flat_timing/func/ss_100C_1v60/summary.tsv."
    else
      fingerprint "$build/signoff/$level/layout/final.odb"
      for corner in ss_100C_1v60 ff_n40C_1v95; do
        fingerprint "$build/signoff/$level/parasitics/$corner.spef"
      done
      if [ "$level" = rotor_engine ]; then
        fingerprint "$build/bar_group/abstract/bar_group_slow.lib"
        fingerprint "$build/bar_group/abstract/bar_group_fast.lib"
      fi
      routed=$(grep -o "\"build/$level/results/[^\"]*\.odb\": \"[0-9a-f]*\"" "$build/signoff/$level/report.json" | head -1 | tr -d '"')
      echo
      echo "Sign-off exported that database from ${routed%%:*} (SHA-256 $(echo "${routed##*: }" | cut -c1-16))."
      echo "Each worst slack is checked against $build/signoff/$level/report.json."
    fi
    for session in "${chosen[@]}"; do
      read -r _ mode corner <<< "${session//:/ }"
      echo
      echo
      cat "$out/$level/$mode/$corner/section.txt"
    done
  } > "$excerpt"
  echo "worst_paths: wrote $excerpt"
done

if [ -n "$failures" ]; then
  printf "%s" "$failures"
  echo "worst_paths: FAIL, logs in $out"
  exit 1
fi
echo "worst_paths: PASS, excerpts in $out"
