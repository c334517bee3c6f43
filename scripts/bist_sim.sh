#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bist_sim.sh  memory BIST simulation of the final netlist
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

corner=none
work_root=build/sims
fault=u_acc2:37:0
time_limit=${BIST_TIME_LIMIT:-3600}
start=$SECONDS

usage() {
  echo "usage: scripts/bist_sim.sh [--corner none|slow|fast] [--fault MACRO:BIT:VALUE] [--work DIR] NETLIST_OR_DATABASE"
  exit 2
}

positional=()
while [ $# -gt 0 ]; do
  case $1 in
    --corner) corner=${2:-}; shift 2 || usage ;;
    --fault)  fault=${2:-}; shift 2 || usage ;;
    --work)   work_root=${2:-}; shift 2 || usage ;;
    -*)       usage ;;
    *)        positional+=("$1"); shift ;;
  esac
done
[ ${#positional[@]} -eq 1 ] || usage
target=${positional[0]}

fail() {
  echo "bist_sim: FAIL $target ($corner): $*"
  exit 1
}

case $corner in
  none) ;;
  slow) delay_select=max ;;
  fast) delay_select=min ;;
  *)    fail "no corner '$corner', give none, slow or fast" ;;
esac

# ============================================================================
# Fault
# ============================================================================

# Macros in the order of the BIST_FAIL bits, with their read data widths
macro_names=(u_fifo u_hist0 u_hist1 u_hist2 u_hist3 u_hist4 u_rec u_acc0 u_acc1 u_acc2 u_acc3 u_acc4)
macro_widths=(16 64 64 64 64 64 32 64 64 64 64 64)

IFS=: read -r fault_macro fault_bit fault_value <<< "$fault"
fault_index=-1
for index in "${!macro_names[@]}"; do
  [ "${macro_names[$index]}" = "$fault_macro" ] && fault_index=$index
done
[ "$fault_index" -ge 0 ] || fail "no macro '$fault_macro' for the fault, give one of ${macro_names[*]}"
[[ $fault_bit =~ ^[0-9]+$ ]] && [ "$fault_bit" -lt "${macro_widths[$fault_index]}" ] \
  || fail "bit '$fault_bit' is not a read data bit of $fault_macro"
[[ $fault_value =~ ^[01]$ ]] || fail "fault value '$fault_value' is not 0 or 1"

# ============================================================================
# Tools and kit models
# ============================================================================

for tool in iverilog vvp yosys python3 timeout awk; do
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
for file in "$liberty" "${cells[@]}" "${macros[@]}" tests/bist/scs_bist_tb.sv tests/scan/scs_cell_models.v \
            "$target"; do
  [ -f "$file" ] || fail "missing $file"
done

# ============================================================================
# Netlist, delays and cell models
# ============================================================================

# As in the scan run, the untimed run takes the cell functions from Liberty,
# because the kit's flop models race through a clock tree without delays
name=$(basename "$(dirname "$(realpath "$target")")")
prepared=$work_root/$name
work=$prepared/bist_$corner
rm -rf "$work"
mkdir -p "$work"

database=
if [[ $target == *.odb ]]; then
  database=$target
elif [ "$corner" != none ]; then
  database=${target%.v}.odb
  [ -f "$database" ] || fail "the timed run needs the database $database"
fi

if [ -n "$database" ]; then
  scripts/sim_prepare.sh "$database" "$prepared" || fail "netlist and delays not prepared"
  arranged=$prepared/$([ "$corner" = none ] && echo untimed || echo timed)
else
  arranged=$work/untimed
  python3 scripts/sim_netlist.py "$target" "$arranged" --models "${cells[1]}" "${macros[@]}" \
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
# Macro monitors and the fault
# ============================================================================

# Each macro is found by its instance path, counted on its BIST clock and
# given the BIST_FAIL bit of the interface specification
awk -F'\t' -v fault_index="$fault_index" -v fault_bit="$fault_bit" -v fault_value="$fault_value" \
    -v fault_text="$fault_macro read data bit $fault_bit held at $fault_value" '
  $3 ~ /^RM_IHPSG13_/ {
    path = "dut." $2
    index_ = -1
    if ($1 ~ /u_subsum_fifo\/u_fifo\//)
      index_ = 0
    else if (match($1, /u_history\/u_hist[0-4]\//))
      index_ = 1 + substr($1, RSTART + 16, 1)
    else if ($1 ~ /u_record\/u_rec\//)
      index_ = 6
    else if (match($1, /u_acc[0-4]\//))
      index_ = 7 + substr($1, RSTART + 5, 1)
    if (index_ < 0 || index_ in seen) {
      print "macro " $1 " has no BIST_FAIL bit or shares one" > "/dev/stderr"
      exit 1
    }
    seen[index_] = 1
    read_port = $3 ~ /_2P_/ ? "B" : "A"
    printf "always @(posedge %s.A_BIST_CLK)\n", path
    printf "  note_access(%d, %s.A_BIST_MEN & %s.A_BIST_WEN, %s.%s_BIST_MEN & %s.%s_BIST_REN);\n",
           index_, path, path, path, read_port, path, read_port
    if (index_ == fault_index)
      fault = path "." read_port "_DOUT[" fault_bit "]"
  }
  END {
    count = 0
    for (index_ in seen)
      count++
    if (count != 12 || fault == "") {
      print count " macros found, 12 expected" > "/dev/stderr"
      exit 1
    }
    print ""
    print "localparam integer FAULT_MACRO = " fault_index ";"
    print "localparam FAULT_TEXT = \"" fault_text "\";"
    print ""
    print "task force_fault;"
    print "  force " fault " = 1" sprintf("%c", 39) "b" fault_value ";"
    print "endtask"
    print ""
    print "task release_fault;"
    print "  release " fault ";"
    print "endtask"
  }' "$names" > "$work/scs_bist_macros.vh" || fail "macro monitors not written"

# ============================================================================
# March runs
# ============================================================================

noise='sorry: ifnone with an edge-sensitive path|Timing checks are not supported'

iverilog -g2012 -DFUNCTIONAL "${options[@]}" -I "$work" -s scs_bist_tb -o "$work/bist.vvp" \
  tests/bist/scs_bist_tb.sv "$netlist" "${cell_models[@]}" "${macros[@]}" > "$work/compile.log" 2>&1
compile_status=$?
if [ "$compile_status" -ne 0 ]; then
  grep -Ev "$noise" "$work/compile.log" | head -20
  fail "compile error ($compile_status), log in $work/compile.log"
fi

# The clean and the fault run are simulations of their own, run side by side
pids=()
for run in clean fault; do
  timeout "$time_limit" vvp -n "$work/bist.vvp" "${plusargs[@]}" +run="$run" > "$work/$run.log" 2>&1 &
  pids+=($!)
done
statuses=()
for pid in "${pids[@]}"; do
  wait "$pid"
  statuses+=($?)
done

for index in 0 1; do
  run=$([ "$index" -eq 0 ] && echo clean || echo fault)
  grep -E '^(bist|BIST|SDF)' "$work/$run.log"
  [ "${statuses[$index]}" -ne 124 ] || fail "$run run time-out after $time_limit s, log in $work/$run.log"
  [ "${statuses[$index]}" -eq 0 ] || fail "$run run ended with status ${statuses[$index]}, log in $work/$run.log"
done

# ============================================================================
# Result
# ============================================================================

elapsed=$((SECONDS - start))
for run in clean fault; do
  grep -q '^SDF' "$work/$run.log" && fail "the delay file was not applied in full in the $run run ($elapsed s)"
  grep -q '^BIST PASS' "$work/$run.log" || fail "the $run run failed, or gave no result ($elapsed s)"
done
echo "bist_sim: PASS $target ($corner): March C- on 12 macros in 4 groups passes, and the fault on" \
     "$fault_macro is reported on it alone ($elapsed s)"
