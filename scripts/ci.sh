#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

placed=build/flow/results/ihp-sg13g2/scs_chip/base/3_3_place_gp.odb
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "==== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass"
  else
    failed=$((failed + 1))
    echo "==== $name: FAIL"
  fi
}

# Reference model
step model python3 -m unittest discover -s model

# Function: lock, design, bench, coverage and mutants
step function signoff run signoff/scs_chip.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff/ci_function

# Flow through global placement with its guard and floorplan check, then the
# constraints of the placed database
step flow make ci-flow NUM_CORES=8
step early signoff run signoff/scs_chip.toml --early "$placed" -j 8 --out build/signoff/ci_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
