#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  sign-off run and the project's own checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

final=build/flow/results/ihp-sg13g2/scs_chip/eco
placed_reports=build/flow/reports/ihp-sg13g2/scs_chip/base
out=build/signoff/scs_chip
source scripts/steps.sh

# The own checks that read only the final database run beside the sign-off
# command, in a shell of their own whose outcomes are counted below. Their
# log and outcomes lie outside the sign-off folder, which a run empties.
side=build/signoff/own
rm -rf "$side"
mkdir -p "$side"
(
  passed=0; failed=0; outcomes=()

  # Scan shift through every chain, and the four-state reset check, on the
  # final netlist
  step scan_shift scripts/scan_sim.sh "$final/6_final.v" "$placed_reports/scan_chains.rpt"
  step reset_x scripts/xcheck.sh "$final/6_final.v"

  # Memory BIST of all twelve macros from the SPI controls, and one run with
  # a stuck read-data bit, on the final netlist with the extracted delays of
  # both corners
  step bist_sim make --no-print-directory -j 2 bist-sim

  # CTRL resets and BIST starts written across the clock edges where a
  # result starts or a count is taken, on the final netlist at both corners
  step reset_sweep make --no-print-directory -j 2 reset-sweep

  # Router's signal wires on Metal1 to Metal5; the pad ring's bond pads lie
  # on TopMetal2, where sign-off's routing check counts them too
  step top_layer python3 scripts/top_layer_check.py "$final/6_final.def"

  # The kit's TopMetal2 rules with the recommended TM2.bR, which sign-off's
  # DRC leaves out, on the finished GDS
  step topmetal2 python3 scripts/topmetal2_check.py build/gds/scs_chip.gds

  printf '%s\n' "${outcomes[@]}" > "$side/outcomes"
) > "$side/log" 2>&1 &
side_pid=$!

# Host and the SHA-1 of every stage database
step build_record scripts/build_record.sh

# The sign-off command, every check. SIGNOFF_RECORD=1 renews runs/signoff.csv
# from this run.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
step signoff signoff run signoff/scs_chip.toml -j 11 "${record[@]}" --out "$out"

# SRAM access power of the aligned close against power.macro_mw
step sram_power python3 scripts/sram_power.py "$out" --csv "$out/sram_power.csv"

# Electromigration on the supply currents of that run, each SRAM at its
# counted power
step electromigration python3 scripts/em_check.py "$out/ir" --sram-power "$out/sram_power.csv"

# BIST power against the aligned close of the sign-off run
step bist_power scripts/bist_power.sh --spef "$out/parasitics/slow_1p08V_125C.spef" "$final/6_final.odb"

# Floorplan targets, clock insertion and skew, macro input hold, outline
step final_layout make --no-print-directory final-report

# Outcomes of the checks that ran beside sign-off; a missing outcome fails
wait "$side_pid"
cat "$side/log"
side_steps=(scan_shift reset_x bist_sim reset_sweep top_layer topmetal2)
for name in "${side_steps[@]}"; do
  outcome=$(grep -E "^(pass|FAIL)  $name\$" "$side/outcomes" 2> /dev/null)
  if [ "${outcome%% *}" = pass ]; then
    passed=$((passed + 1))
    outcomes+=("pass  $name")
  else
    failed=$((failed + 1))
    if [ -z "$outcome" ]; then
      outcomes+=("FAIL  $name (no outcome recorded)")
    else
      outcomes+=("FAIL  $name")
    fi
  fi
done

summary
