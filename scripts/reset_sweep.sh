#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_sweep.sh  reset writes swept across clock edges on the final netlist
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

corner=slow
step=50
work_root=build/sims
time_limit=${RESET_SWEEP_TIME_LIMIT:-3600}
start=$SECONDS

usage() {
  echo "usage: scripts/reset_sweep.sh [--corner slow|fast] [--step PS] [--work DIR] DATABASE"
  exit 2
}

fail() {
  echo "reset_sweep: FAIL $database ($corner): $*"
  exit 1
}

source scripts/sim_setup.sh
declare -A option_variables=([--corner]=corner [--step]=step [--work]=work_root)
parse_options "$@"
[ ${#positional[@]} -eq 1 ] || usage
database=${positional[0]}
select_corner slow fast
[[ $step =~ ^[0-9]+$ ]] && [ "$step" -ge 10 ] && [ "$step" -le 50 ] || fail "step '$step' is not 10 to 50 ps"

# ============================================================================
# Tools and kit models
# ============================================================================

require_tools iverilog vvp python3 timeout
kit_models
bench=tests/reset_sweep/scs_reset_sweep_tb.sv
require_files "${models[@]}" "$bench" scripts/reset_sweep_monitor.py "$database"
[[ $database == *.odb ]] || fail "$database is not a database, the sweep needs its extracted delays"

# ============================================================================
# Netlist, delays and register checks
# ============================================================================

make_work "$database" "reset_sweep_$corner"
prepare_netlist "$database"
for file in "$netlist" "$names" "$arranged/$corner.sdf" "$prepared/sdf/$corner.sdf"; do
  [ -s "$file" ] || fail "missing $file"
done

# The arranged delay file leaves the timing checks out, so their limits are
# taken from the file as written
python3 scripts/reset_sweep_monitor.py "$arranged/names.tsv" "$prepared/sdf/$corner.sdf" \
  --select "$delay_select" --out "$work" > "$work/monitor.log" 2>&1 \
  || { cat "$work/monitor.log"; fail "register checks not written"; }
cat "$work/monitor.log"

# ============================================================================
# Sweeps
# ============================================================================

compile_bench --no-warnings scs_reset_sweep_tb sweep.vvp "${options[@]}" "$bench" "$netlist" "${models[@]}"

# The fast corner's finer step gives 2.5 times the points, so it runs in
# three parts side by side. With the slow corner's one part, both corners
# together take four simulations.
if [ "$corner" = slow ]; then
  runs=(all)
  parts=("+core +link +last_beat +bist")
else
  runs=(core link last_beat_bist)
  parts=("+core" "+link" "+last_beat +bist")
fi
plusargs+=("+step_ps=$step")
run_arguments=("${parts[@]}")
run_side_by_side "$work/sweep.vvp"

for index in "${!runs[@]}"; do
  log=$work/${runs[$index]}.log
  echo "reset_sweep: run ${runs[$index]} (${parts[$index]})"
  grep -E '^reset_sweep: (the |a beat|[0-9]+ (writes|points)|VIOLATION|ERROR|register)|^(SWEEP|SDF)' "$log" | head -80
  check_status "${runs[$index]} run" "${statuses[$index]}" "$log"
done

# ============================================================================
# Result
# ============================================================================

elapsed=$((SECONDS - start))
points=0
failed=()
for run in "${runs[@]}"; do
  log=$work/$run.log
  grep -q '^SDF' "$log" && fail "the delay file was not applied in full in the $run run ($elapsed s)"
  if grep -q '^SWEEP PASS' "$log"; then
    points=$((points + $(sed -n 's/^SWEEP PASS \([0-9]*\) points.*/\1/p' "$log")))
  else
    failed+=("$run: $(grep -m1 '^SWEEP' "$log" || echo 'no result')")
  fi
done
[ ${#failed[@]} -eq 0 ] || fail "$(printf '%s; ' "${failed[@]}")($elapsed s)"
echo "reset_sweep: PASS $database ($corner): $points points at $step ps steps in ${#runs[@]} runs, no setup or" \
     "hold violation outside the first synchronizer stages, every result and count as expected ($elapsed s)"
