#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_sim.sh  scan shift and capture simulation of the final netlist
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

corner=none
work_root=build/sims
expected_lengths=460,460,459,459,459,459,459,459
time_limit=${SCAN_TIME_LIMIT:-1800}
start=$SECONDS

usage() {
  echo "usage: scripts/scan_sim.sh [--corner none|slow|fast] [--work DIR] NETLIST_OR_DATABASE [CHAIN_REPORT]"
  exit 2
}

fail() {
  echo "scan_sim: FAIL $target ($corner): $*"
  exit 1
}

source scripts/sim_setup.sh
declare -A option_variables=([--corner]=corner [--work]=work_root)
parse_options "$@"
[ ${#positional[@]} -ge 1 ] && [ ${#positional[@]} -le 2 ] || usage
target=${positional[0]}
report=${positional[1]:-$(dirname "$target" | sed 's|/results/|/reports/|; s|/eco$|/base|')/scan_chains.rpt}
select_corner none slow fast

# ============================================================================
# Tools and kit models
# ============================================================================

require_tools iverilog vvp yosys python3 timeout
kit_models
require_files "$liberty" "${cells[@]}" "${macros[@]}" tests/scan/scs_scan_tb.sv tests/scan/scs_cell_models.v \
  "$target" "$report"

# ============================================================================
# Netlist, delays and cell models
# ============================================================================

make_work "$target" "scan_$corner"

# The untimed run of a database takes its netlist alone, so that an
# unrouted database serves too
if [[ $target == *.odb ]] && [ "$corner" = none ]; then
  mkdir -p "$work/netlist"
  SDF_DB=$(realpath "$target") SDF_WORK=$work/netlist SDF_NETLIST_ONLY=1 \
    openroad -no_splash -exit -threads 4 scripts/netlist_sdf.tcl > "$work/netlist/netlist.log" 2>&1 \
    || fail "netlist not written, log in $work/netlist/netlist.log"
  [ -s "$work/netlist/netlist.v" ] || fail "no netlist written, log in $work/netlist/netlist.log"
  target=$work/netlist/netlist.v
fi

# A database is prepared once for every run: its netlist and the delays of
# both corners
prepare_netlist "$target"

# ============================================================================
# Chains in the netlist against the flow's report
# ============================================================================

python3 scripts/scan_trace.py "$flat" "$report" "$expected_lengths" "$work/lengths.txt" \
  --names "$names" --include "$work/scs_scan_chains.vh" | tee "$work/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains in the netlist differ from the report or from $expected_lengths"
[ -s "$work/scs_scan_chains.vh" ] || fail "no chain include written, log in $work/trace.log"

# ============================================================================
# Shift and capture
# ============================================================================

compile_bench scs_scan_tb scan.vvp "${options[@]}" tests/scan/scs_scan_tb.sv "$netlist" "${cell_models[@]}" \
  "${macros[@]}"

timeout "$time_limit" vvp -n "$work/scan.vvp" "${plusargs[@]}" > "$work/scan.log" 2>&1
run_status=$?
grep -E '^(scan|SCAN|SDF)' "$work/scan.log"
check_status simulation "$run_status" "$work/scan.log"

# ============================================================================
# Result
# ============================================================================

elapsed=$((SECONDS - start))
grep -q '^SDF' "$work/scan.log" && fail "the delay file was not applied in full ($elapsed s)"
grep -q '^SCAN PASS' "$work/scan.log" || fail "shift or capture failed, or gave no result ($elapsed s)"
echo "scan_sim: PASS $target ($corner): 8 chains of $expected_lengths flops shift and capture ($elapsed s)"
