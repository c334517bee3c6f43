#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# key_check.sh  the stage keys change with what changes a stage's result
# ----------------------------------------------------------------------------
#
# Usage: scripts/key_check.sh [MAKEFILE]
#   Computes the key of the first stage ('make key-synth') with the thread
#   count from the environment and from the command line, and with a flow
#   variable in the caller's environment, and fails unless:
#     - the same settings give the same key twice,
#     - another thread count gives another key, from the environment and
#       from the command line,
#     - a flow variable in the caller's environment leaves the key as it
#       is and does not reach the flow ('make flow-print-OR_SEED', the
#       placer's seed, which the flow reads from the environment).
#   MAKEFILE (default: the project's) lets the check be run on a changed
#   copy in the project's root, to see it fail.
set -uo pipefail
cd "$(dirname "$0")/.."

makefile=${1:-Makefile}
failures=0

key() {
  local out
  out=$("$@" 2> /dev/null) || { echo "key_check: FAIL: '$*' did not run" >&2; echo "none-$RANDOM"; return; }
  [[ $out =~ ^[0-9a-f]{40}$ ]] || { echo "key_check: FAIL: '$*' printed no key" >&2; echo "none-$RANDOM"; return; }
  echo "$out"
}

expect() {
  local what=$1 relation=$2 first=$3 second=$4
  if { [ "$relation" = same ] && [ "$first" = "$second" ]; } ||
     { [ "$relation" = different ] && [ "$first" != "$second" ]; }; then
    echo "key_check: pass: $what ($relation keys)"
  else
    echo "key_check: FAIL: $what: keys $first and $second, expected $relation"
    failures=$((failures + 1))
  fi
}

m=(make --no-print-directory -f "$makefile" key-synth)
base=$(key env -u NUM_CORES "${m[@]}")
again=$(key env -u NUM_CORES "${m[@]}")
env8=$(key env NUM_CORES=8 "${m[@]}")
env4=$(key env NUM_CORES=4 "${m[@]}")
line8=$(key env -u NUM_CORES "${m[@]}" NUM_CORES=8)
line4=$(key env -u NUM_CORES "${m[@]}" NUM_CORES=4)
outside=$(key env -u NUM_CORES PLACE_DENSITY=0.9 GPL_ROUTABILITY_DRIVEN=0 "${m[@]}")

expect "same settings twice" same "$base" "$again"
expect "thread count 8 and 4 from the environment" different "$env8" "$env4"
expect "thread count 8 and 4 on the command line" different "$line8" "$line4"
expect "flow variables in the caller's environment" same "$base" "$outside"

seed=$(env OR_SEED=4242 make --no-print-directory -f "$makefile" flow-print-OR_SEED 2> /dev/null)
if [ $? -ne 0 ] || [[ $seed != "OR_SEED:"* ]]; then
  echo "key_check: FAIL: 'make flow-print-OR_SEED' did not run"
  failures=$((failures + 1))
elif [[ $seed == *4242* ]]; then
  echo "key_check: FAIL: OR_SEED from the caller's environment reached the flow ($seed)"
  failures=$((failures + 1))
else
  echo "key_check: pass: OR_SEED from the caller's environment does not reach the flow"
fi

if [ "$failures" -ne 0 ]; then
  echo "key_check: FAIL ($failures)"
  exit 1
fi
echo "key_check: pass"
