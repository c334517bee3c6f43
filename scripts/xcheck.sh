#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh  four-state reset check of a netlist or the RTL
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

target=${1:-build/flow/results/ihp-sg13g2/scs_chip/base/1_2_yosys.v}
time_limit=${XCHECK_TIME_LIMIT:-120}
macros_expected=12

fail() {
  echo "xcheck: FAIL $target: $*"
  exit 1
}

# ============================================================================
# Tools and kit models
# ============================================================================

source scripts/sim_setup.sh
require_tools iverilog vvp timeout awk
kit_models
require_files "${models[@]}" tests/xcheck/scs_xcheck_tb.sv

# ============================================================================
# Design and its state list
# ============================================================================

if [ "$target" = rtl ]; then
  work=build/xcheck/rtl
  sources=(rtl/scs_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/scs_pkg.sv ] || sources+=("$file")
  done
  mkdir -p "$work"
  {
    echo "localparam integer STATE_COUNT = 0;"
    echo "reg [STATE_COUNT:0] state_reset_seen;"
    echo "task sample_state_resets; endtask"
    echo "task check_state; endtask"
  } > "$work/scs_xcheck_state.vh"
  echo "0 0 0" > "$work/state_count.txt"
else
  [ -f "$target" ] || fail "missing netlist"
  work=build/xcheck/$(basename "$target" .v)
  sources=("$target")
  mkdir -p "$work"
  rm -f "$work/state_count.txt"

  # Walk the hierarchy from scs_chip and list every sequential cell, clock
  # gate and macro with its hierarchical name. This reads the hierarchical
  # netlist of synthesis and the flat one of the later stages, whose names
  # use a slash. Escaped names keep the space that ends them.
  awk -v counts="$work/state_count.txt" '
    function label(path) {
      gsub(/\\/, "", path)
      gsub(/ /, "", path)
      gsub(/\//, ".", path)
      sub(/^dut\./, "", path)
      return path
    }

    function pins(type, path, list,    count, names, i) {
      count = split(list, names, " ")
      for (i = 1; i <= count; i++)
        checks[++check_count] = sprintf("    check_control(%s.%s, \"%s.%s\");", path, names[i], label(path), names[i])
    }

    function walk(module, path,    i, type, name, ref) {
      for (i = 1; i <= cells[module]; i++) {
        type = cell_type[module, i]
        name = cell_name[module, i]
        ref = path "." name (name ~ /^\\/ ? " " : "")

        if (type in defined) {
          walk(type, ref)
        } else if (type ~ /^sg13g2_(s?df|dl[hl])/) {
          if (type ~ /^sg13g2_(s?dfrbp|sdfbbp|dlhr|dllr)/)
            samples[++sample_count] = sprintf("    state_reset_seen[%d] = state_reset_seen[%d] | (%s.RESET_B === 1%sb0);", flops, flops, ref, "\047")
          if (type ~ /^sg13g2_sdfbbp/)
            samples[++sample_count] = sprintf("    state_reset_seen[%d] = state_reset_seen[%d] | (%s.SET_B === 1%sb0);", flops, flops, ref, "\047")
          checks[++check_count] = sprintf("    check_flop(%d, %s.Q, \"%s\");", flops, ref, label(ref))
          flops++
        } else if (type ~ /^sg13g2_s?lgcp/) {
          pins(type, ref, type ~ /slgcp/ ? "GATE SCE" : "GATE")
          gates++
        } else if (type ~ /^RM_IHPSG13_/) {
          pins(type, ref, "A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN")
          if (type ~ /_2P_/)
            pins(type, ref, "B_MEN B_WEN B_REN B_BIST_EN B_BIST_MEN B_BIST_WEN B_BIST_REN")
          macros++
        }
      }
    }

    /^module / {
      module = $2
      sub(/\(.*/, "", module)
      defined[module] = 1
      next
    }

    /^endmodule/ {
      module = ""
      next
    }

    module != "" && /^ +[A-Za-z_\\][^ ]* +[^ ]+ +\(/ && $1 !~ /^(assign|input|output|inout|wire|reg|supply[01])$/ {
      cells[module]++
      cell_type[module, cells[module]] = $1
      cell_name[module, cells[module]] = $2
    }

    END {
      flops = 0
      if ("scs_chip" in defined)
        walk("scs_chip", "dut")

      printf "localparam integer STATE_COUNT = %d;\n", flops
      print "reg [STATE_COUNT:0] state_reset_seen;"
      print ""
      print "task sample_state_resets;"
      print "  begin"
      for (i = 1; i <= sample_count; i++)
        print samples[i]
      print "  end"
      print "endtask"
      print ""
      print "task check_state;"
      print "  begin"
      for (i = 1; i <= check_count; i++)
        print checks[i]
      print "  end"
      print "endtask"

      printf "%d %d %d\n", flops, gates + 0, macros + 0 > counts
    }
  ' "$target" > "$work/scs_xcheck_state.vh" || fail "state list not written"
fi

[ -f "$work/state_count.txt" ] || fail "state list not written"
read -r flops gates macros < "$work/state_count.txt"
if [ "$target" != rtl ]; then
  [ "$flops" -gt 0 ] || fail "no sequential cell found under scs_chip"
  [ "$macros" -eq "$macros_expected" ] || fail "$macros macros found under scs_chip, $macros_expected expected"
fi

# ============================================================================
# Data registers
# ============================================================================

# Registers without reset that hold only data. Each is read only behind a
# valid bit, count, pointer or pass that is reset, so it may stay unknown
# until written. Names are instance paths with bit indexes removed.
data_registers='
u_core.u_acc?.best_lane                  best phase lane of a pass
u_core.u_acc?.best_value                 best sum of a pass
u_core.u_acc?.g_lane.value               phase values of a pass
u_core.u_acc?.sum                        accumulator sums of a pass
u_core.u_acc?.u_sram.rdata               macro read data
u_core.u_combiner.i_abs                  adder tree stage of a pass
u_core.u_combiner.i_carry                adder tree stage of a pass
u_core.u_combiner.i_sum                  adder tree stage of a pass
u_core.u_combiner.last_q                 adder tree stage of a pass
u_core.u_combiner.magnitude              adder tree stage of a pass
u_core.u_combiner.q_abs                  adder tree stage of a pass
u_core.u_combiner.q_carry                adder tree stage of a pass
u_core.u_combiner.q_sum                  adder tree stage of a pass
u_core.u_history.row                     history row of a closing cell
u_core.u_history.u_hist?.rdata           macro read data
u_core.u_link_rx.fall_i                  subsum byte, taken with lnk_valid
u_core.u_link_rx.word_i                  subsum byte, taken with lnk_valid
u_core.u_link_rx.word_q                  subsum byte, taken with lnk_valid
u_core.u_record.u_rec.rdata              macro read data
u_core.u_record.update_word              record word of a non-closing cell
u_core.u_result_port.entry               result queue entries, read behind the pointers
u_core.u_sequencer.merge_detect          result of a closing cell
u_core.u_sequencer.merge_high_phase      result of a closing cell
u_core.u_sequencer.merge_high_value      result of a closing cell
u_core.u_sequencer.merge_low_phase       result of a closing cell
u_core.u_sequencer.merge_low_value       result of a closing cell
u_core.u_sequencer.merge_mid_phase       result of a closing cell
u_core.u_sequencer.merge_mid_value       result of a closing cell
u_core.u_sequencer.record_close_metric   record of a closing cell
u_core.u_sequencer.record_close_windows  record of a closing cell
u_core.u_sequencer.res_wr_data           result of a closing cell
u_core.u_subsum_fifo.buffer_data         read-ahead buffer, read behind its count
u_core.u_subsum_fifo.buffer_error        read-ahead buffer, read behind its count
u_core.u_subsum_fifo.buffer_frame        read-ahead buffer, read behind its count
u_core.u_subsum_fifo.fifo_rd_data        FIFO read word, valid after a read
u_core.u_subsum_fifo.frame_addr          frame-start queue entries, read behind the pointers
u_core.u_subsum_fifo.frame_error         frame-start queue entries, read behind the pointers
u_core.u_subsum_fifo.u_fifo.rd_data      macro read data
'

data_reason() {
  local pattern reason
  while read -r pattern reason; do
    [ -n "$pattern" ] || continue
    if [[ $1 == $pattern ]]; then
      echo "$reason"
      return
    fi
  done <<< "$data_registers"
}

# ============================================================================
# Compile and run
# ============================================================================

# The kit models have specify blocks with ifnone edge paths, and the RTL has
# constant selects in always blocks, which Icarus reports as sorry but handles
# without timing. Those two messages are left out of the shown errors.
noise='sorry: (ifnone with an edge-sensitive path|constant selects in always_)'

compile_bench scs_xcheck_tb xcheck.vvp tests/xcheck/scs_xcheck_tb.sv "${sources[@]}" "${models[@]}"

start=$SECONDS
timeout "$time_limit" vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
run_status=$?
check_status simulation "$run_status" "$work/xcheck.log"

# ============================================================================
# Result
# ============================================================================

summary=$(grep -E '^xcheck: summary ' "$work/xcheck.log")
[ -n "$summary" ] || fail "no summary line in $work/xcheck.log"

value() {
  echo "$summary" | sed -nE "s/.* $1=([0-9]+).*/\1/p"
}
output_x=$(value output_x)
control_x=$(value control_x)
reset_flops=$(value reset_flops)
unreset_flops=$(value unreset_flops)
unreset_x=$(value unreset_x)
for field in "$output_x" "$control_x" "$reset_flops" "$unreset_flops" "$unreset_x"; do
  [ -n "$field" ] || fail "summary line not parsed: $summary"
done

grep -E '^xcheck: (rst_n|state checked|STATUS)' "$work/xcheck.log"
grep -E '^(ERROR|FATAL)' "$work/xcheck.log" | head -10
assertions=$(grep -cE '^(ERROR|FATAL)' "$work/xcheck.log")
grep -E '^xcheck: unknown (output|control|reset flop)' "$work/xcheck.log" | head -40

# Unreset flops that stay unknown, one line per register
unlisted=0
if [ "$unreset_x" -gt 0 ]; then
  echo "xcheck: unreset flops still unknown, by register:"
  while read -r count group; do
    reason=$(data_reason "$group")
    if [ -z "$reason" ]; then
      reason="not a data register"
      unlisted=$((unlisted + 1))
    fi
    printf '  %6d  %-40s  %s\n' "$count" "$group" "$reason"
  done < <(grep -E '^xcheck: unknown unreset flop ' "$work/xcheck.log" \
             | sed -E 's/^xcheck: unknown unreset flop //; s/\[[0-9]+\]//g; s/\$_.*$//' \
             | sort | uniq -c)
fi

elapsed=$((SECONDS - start))
if [ "$target" != rtl ] && [ "$reset_flops" -eq 0 ]; then
  fail "no flop saw the reset, state list not applied"
fi
if [ "$assertions" -gt 0 ]; then
  fail "$assertions assertion messages from the design"
fi
if [ "$output_x" -gt 0 ] || [ "$control_x" -gt 0 ] || [ "$unlisted" -gt 0 ]; then
  fail "$output_x unknown outputs, $control_x unknown reset flops or control pins," \
       "$unlisted unknown registers that are not data registers"
fi

if [ "$target" = rtl ]; then
  echo "xcheck: PASS rtl: outputs and the STATUS read known, flops are listed only on a netlist ($elapsed s)"
else
  echo "xcheck: PASS $target: outputs known, $reset_flops reset flops and the pins of $gates clock gates and" \
       "$macros macros known, $unreset_x of $unreset_flops unreset flops unknown, all data ($elapsed s)"
fi
