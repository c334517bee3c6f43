#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_prepare.sh  netlist and extracted delays for the netlist simulations
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-}
work=${2:-}

fail() {
  echo "sim_prepare: FAIL $database: $*"
  exit 1
}

[ -n "$database" ] && [ -n "$work" ] || { echo "usage: scripts/sim_prepare.sh DATABASE WORK"; exit 2; }

# ============================================================================
# Tools and inputs
# ============================================================================

source scripts/sim_setup.sh
require_tools openroad python3 sha1sum flock
kit_models
pin_models=("${cells[1]}" "$pads" "${srams[@]}")
sources=(scripts/netlist_sdf.tcl scripts/sim_netlist.py flow/sdc/scs_chip.sdc)
require_files "$database" "${pin_models[@]}" "${sources[@]}"

# ============================================================================
# Netlist, extraction and delays, once per database
# ============================================================================

# The scan and BIST runs may start together, so one of them prepares while
# the other waits on the lock
mkdir -p "$work"
exec 9> "$work/lock"
flock 9

stamp=$( { sha1sum "$database" | cut -d' ' -f1; cat "${sources[@]}"; } | sha1sum | cut -d' ' -f1)
if [ "$(cat "$work/stamp" 2> /dev/null)" = "$stamp" ] && [ -s "$work/timed/slow.sdf" ] && \
   [ -s "$work/timed/fast.sdf" ] && [ -s "$work/untimed/netlist.v" ]; then
  echo "sim_prepare: $database unchanged, $work kept"
  exit 0
fi
rm -rf "$work/sdf" "$work/timed" "$work/untimed" "$work/stamp"
mkdir -p "$work/sdf"

start=$SECONDS
SDF_DB=$(realpath "$database") SDF_WORK=$work/sdf SDF_SDC=flow/sdc/scs_chip.sdc \
  openroad -no_splash -exit -threads 4 scripts/netlist_sdf.tcl > "$work/sdf/netlist_sdf.log" 2>&1 \
  || fail "extraction or delay calculation failed, log in $work/sdf/netlist_sdf.log"
for file in netlist.v slow.sdf fast.sdf; do
  [ -s "$work/sdf/$file" ] || fail "no $file written, log in $work/sdf/netlist_sdf.log"
done
grep -E '^(Error|\[ERROR)' "$work/sdf/netlist_sdf.log" && fail "errors in $work/sdf/netlist_sdf.log"
echo "sim_prepare: extracted and delays written in $((SECONDS - start)) s"

python3 scripts/sim_netlist.py "$work/sdf/netlist.v" "$work/timed" --models "${pin_models[@]}" \
  --sdf slow="$work/sdf/slow.sdf" --sdf fast="$work/sdf/fast.sdf" || fail "timed netlist not arranged"
python3 scripts/sim_netlist.py "$work/sdf/netlist.v" "$work/untimed" --models "${pin_models[@]}" \
  || fail "untimed netlist not arranged"

echo "$stamp" > "$work/stamp"
echo "sim_prepare: $database prepared in $work ($((SECONDS - start)) s)"
