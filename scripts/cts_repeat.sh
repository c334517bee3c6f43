#!/bin/bash
# ==============================================================================
# cts_repeat.sh  the clock tree stage run in two checkouts at different paths
# ==============================================================================
#
# Usage: scripts/cts_repeat.sh BUILD [REV] [WORK]
#
# BUILD is a build folder that holds the base variant's results through
# 3_place.odb (flow/results/ihp-sg13g2/scs_chip/base). The script clones
# revision REV (default HEAD) of this repository twice under WORK (default
# /tmp/cts_repeat), at paths of different lengths, copies BUILD's results
# into each, runs the flow's clock tree steps (do-4_1_cts do-4_cts) in both
# at NUM_CORES (default 8) side by side, and compares the two 4_cts.odb by
# SHA-1. It prints both checksums and ends with 'same' or 'DIFFERENT'.
# Exit 1 when they differ, when a run fails or when a result is missing.
set -u
build=${1:?usage: scripts/cts_repeat.sh BUILD [REV] [WORK]}
rev=${2:-HEAD}
work=${3:-/tmp/cts_repeat}
cores=${NUM_CORES:-8}
project=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "$build" && pwd) || exit 1
results=flow/results/ihp-sg13g2/scs_chip/base

if [ ! -f "$build/$results/3_place.odb" ]; then
  echo "cts_repeat: $build/$results/3_place.odb missing"
  exit 1
fi

rm -rf "$work"
status=0
for dir in a long_path_b; do
  checkout=$work/$dir/main
  mkdir -p "$work/$dir"
  git clone -q "$project" "$checkout" && git -C "$checkout" checkout -q "$rev" || exit 1
  mkdir -p "$checkout/build/$results"
  cp "$build/$results"/* "$checkout/build/$results/" || exit 1
  rm -f "$checkout/build/$results"/4_* "$checkout/build/$results"/5_* "$checkout/build/$results"/6_*
  ( cd "$checkout" && make -s --eval 'cts-repeat: ; $(ORFS) do-4_1_cts do-4_cts' cts-repeat \
      NUM_CORES="$cores" > "$work/$dir/cts.log" 2>&1 ) &
done
wait

sums=()
for dir in a long_path_b; do
  odb=$work/$dir/main/build/$results/4_cts.odb
  if [ ! -f "$odb" ]; then
    echo "cts_repeat: no 4_cts.odb in $work/$dir (log: $work/$dir/cts.log)"
    status=1
    continue
  fi
  sum=$(sha1sum "$odb" | cut -c1-12)
  echo "$dir $sum"
  sums+=("$sum")
done
if [ $status -ne 0 ] || [ ${#sums[@]} -ne 2 ]; then
  echo "DIFFERENT (a run failed)"
  exit 1
fi
if [ "${sums[0]}" != "${sums[1]}" ]; then
  echo "DIFFERENT"
  exit 1
fi
echo same
