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

fail() {
  echo "bist_sim: FAIL $target ($corner): $*"
  exit 1
}

source scripts/sim_setup.sh
declare -A option_variables=([--corner]=corner [--fault]=fault [--work]=work_root)
parse_options "$@"
[ ${#positional[@]} -eq 1 ] || usage
target=${positional[0]}
select_corner none slow fast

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

require_tools iverilog vvp yosys python3 timeout awk
kit_models
require_files "$liberty" "${cells[@]}" "${macros[@]}" tests/bist/scs_bist_tb.sv tests/scan/scs_cell_models.v \
  "$target"

# ============================================================================
# Netlist, delays and cell models
# ============================================================================

make_work "$target" "bist_$corner"
prepare_netlist "$target"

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

compile_bench scs_bist_tb bist.vvp "${options[@]}" tests/bist/scs_bist_tb.sv "$netlist" "${cell_models[@]}" \
  "${macros[@]}"

# The clean and the fault run are simulations of their own, run side by side
runs=(clean fault)
run_arguments=(+run=clean +run=fault)
run_side_by_side "$work/bist.vvp"

for index in "${!runs[@]}"; do
  run=${runs[$index]}
  grep -E '^(bist|BIST|SDF)' "$work/$run.log"
  check_status "$run run" "${statuses[$index]}" "$work/$run.log"
done

# ============================================================================
# Result
# ============================================================================

elapsed=$((SECONDS - start))
for run in "${runs[@]}"; do
  grep -q '^SDF' "$work/$run.log" && fail "the delay file was not applied in full in the $run run ($elapsed s)"
  grep -q '^BIST PASS' "$work/$run.log" || fail "the $run run failed, or gave no result ($elapsed s)"
done
echo "bist_sim: PASS $target ($corner): March C- on 12 macros in 4 groups passes, and the fault on" \
     "$fault_macro is reported on it alone ($elapsed s)"
