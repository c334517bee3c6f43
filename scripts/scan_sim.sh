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

positional=()
while [ $# -gt 0 ]; do
  case $1 in
    --corner) corner=${2:-}; shift 2 || usage ;;
    --work)   work_root=${2:-}; shift 2 || usage ;;
    -*)       usage ;;
    *)        positional+=("$1"); shift ;;
  esac
done
[ ${#positional[@]} -ge 1 ] && [ ${#positional[@]} -le 2 ] || usage
target=${positional[0]}
report=${positional[1]:-$(dirname "$target" | sed 's|/results/|/reports/|; s|/eco$|/base|')/scan_chains.rpt}

fail() {
  echo "scan_sim: FAIL $target ($corner): $*"
  exit 1
}

case $corner in
  none) ;;
  slow) delay_select=max ;;
  fast) delay_select=min ;;
  *)    fail "no corner '$corner', give none, slow or fast" ;;
esac

# ============================================================================
# Tools and kit models
# ============================================================================

for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
)
cells=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for file in "$liberty" "${cells[@]}" "${macros[@]}" tests/scan/scs_scan_tb.sv tests/scan/scs_cell_models.v \
            "$target" "$report"; do
  [ -f "$file" ] || fail "missing $file"
done

# ============================================================================
# Netlist, delays and cell models
# ============================================================================

# A database is prepared once for every run: its netlist and the delays of
# both corners. The kit's cell models have no delays of their own, and
# without delays their flops race through the clock tree and skip bits, so
# the untimed run takes the cell functions from Liberty, where every flop
# updates by a nonblocking assignment.
name=$(basename "$(dirname "$(realpath "$target")")")
prepared=$work_root/$name
work=$prepared/scan_$corner
rm -rf "$work"
mkdir -p "$work"

# The untimed run of a database takes its netlist alone, so that an
# unrouted database serves too
database=
if [[ $target == *.odb ]] && [ "$corner" = none ]; then
  mkdir -p "$work/netlist"
  SDF_DB=$(realpath "$target") SDF_WORK=$work/netlist SDF_NETLIST_ONLY=1 \
    openroad -no_splash -exit -threads 4 scripts/netlist_sdf.tcl > "$work/netlist/netlist.log" 2>&1 \
    || fail "netlist not written, log in $work/netlist/netlist.log"
  [ -s "$work/netlist/netlist.v" ] || fail "no netlist written, log in $work/netlist/netlist.log"
  target=$work/netlist/netlist.v
elif [[ $target == *.odb ]]; then
  database=$target
elif [ "$corner" != none ]; then
  database=${target%.v}.odb
  [ -f "$database" ] || fail "the timed run needs the database $database"
fi

if [ -n "$database" ]; then
  scripts/sim_prepare.sh "$database" "$prepared" || fail "netlist and delays not prepared"
  flat=$prepared/sdf/netlist.v
  arranged=$prepared/$([ "$corner" = none ] && echo untimed || echo timed)
else
  flat=$target
  arranged=$work/untimed
  python3 scripts/sim_netlist.py "$flat" "$arranged" --models "${cells[1]}" "${macros[@]}" \
    > "$work/arrange.log" 2>&1 || { cat "$work/arrange.log"; fail "netlist not arranged"; }
fi
netlist=$arranged/netlist.v
names=$arranged/names.tsv

if [ "$corner" = none ]; then
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || fail "cell models not written, log in $work/cells.log"
  cell_models=("$work/cells.v" tests/scan/scs_cell_models.v)
  options=()
  plusargs=()
else
  cell_models=("${cells[@]}")
  options=(-gspecify "-T$delay_select")
  plusargs=(+sdf="$arranged/$corner.sdf")
fi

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

# The kit models have specify blocks with ifnone edge paths and timing
# checks, which Icarus reports and leaves out. Those messages are not shown.
noise='sorry: ifnone with an edge-sensitive path|Timing checks are not supported'

iverilog -g2012 -DFUNCTIONAL "${options[@]}" -I "$work" -s scs_scan_tb -o "$work/scan.vvp" \
  tests/scan/scs_scan_tb.sv "$netlist" "${cell_models[@]}" "${macros[@]}" > "$work/compile.log" 2>&1
compile_status=$?
if [ "$compile_status" -ne 0 ]; then
  grep -Ev "$noise" "$work/compile.log" | head -20
  fail "compile error ($compile_status), log in $work/compile.log"
fi

timeout "$time_limit" vvp -n "$work/scan.vvp" "${plusargs[@]}" > "$work/scan.log" 2>&1
run_status=$?
grep -E '^(scan|SCAN|SDF)' "$work/scan.log"
[ "$run_status" -ne 124 ] || fail "simulation time-out after $time_limit s, log in $work/scan.log"
[ "$run_status" -eq 0 ] || fail "simulation ended with status $run_status, log in $work/scan.log"

# ============================================================================
# Result
# ============================================================================

elapsed=$((SECONDS - start))
grep -q '^SDF' "$work/scan.log" && fail "the delay file was not applied in full ($elapsed s)"
grep -q '^SCAN PASS' "$work/scan.log" || fail "shift or capture failed, or gave no result ($elapsed s)"
echo "scan_sim: PASS $target ($corner): 8 chains of $expected_lengths flops shift and capture ($elapsed s)"
