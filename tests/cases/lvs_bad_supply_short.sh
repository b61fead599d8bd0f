#!/usr/bin/env bash
# A copy of the top's extraction in which VDDA also joins a core net
set -euo pipefail
source_dir=$1
case_dir=$2
mkdir -p "$case_dir"
cp "$source_dir"/master*x.ext "$case_dir"/
net=$(awk '$1 == "merge" && $2 ~ /\/VDDA"$/ {print $3; exit}' "$source_dir/rotor_engine.ext")
{ cat "$source_dir/rotor_engine.ext"; echo "merge $net \"probe1x\" 0 0"; } > "$case_dir/rotor_engine.ext"
