#!/usr/bin/env bash
# Formal proofs of one level
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
if [ -z "$level" ] || [ ! -x "formal/$level/proofs.sh" ]; then
  echo "formal: give a level with proofs, one of: $(cd formal && ls -d */ | tr -d / | tr '\n' ' ')"
  exit 1
fi

export TMPDIR=/tmp
exec "formal/$level/proofs.sh" "${@:2}"
