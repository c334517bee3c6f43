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

positional=()
while [ $# -gt 0 ]; do
  case $1 in
    --corner) corner=${2:-}; shift 2 || usage ;;
    --step)   step=${2:-}; shift 2 || usage ;;
    --work)   work_root=${2:-}; shift 2 || usage ;;
    -*)       usage ;;
    *)        positional+=("$1"); shift ;;
  esac
done
[ ${#positional[@]} -eq 1 ] || usage
database=${positional[0]}

fail() {
  echo "reset_sweep: FAIL $database ($corner): $*"
  exit 1
}

case $corner in
  slow) delay_select=max ;;
  fast) delay_select=min ;;
  *)    fail "no corner '$corner', give slow or fast" ;;
esac
[[ $step =~ ^[0-9]+$ ]] && [ "$step" -ge 10 ] && [ "$step" -le 50 ] || fail "step '$step' is not 10 to 50 ps"

# ============================================================================
# Tools and kit models
# ============================================================================

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
)
bench=tests/reset_sweep/scs_reset_sweep_tb.sv
for file in "${models[@]}" "$bench" scripts/reset_sweep_monitor.py "$database"; do
  [ -f "$file" ] || fail "missing $file"
done
[[ $database == *.odb ]] || fail "$database is not a database, the sweep needs its extracted delays"

# ============================================================================
# Netlist, delays and register checks
# ============================================================================

name=$(basename "$(dirname "$(realpath "$database")")")
prepared=$work_root/$name
work=$prepared/reset_sweep_$corner
rm -rf "$work"
mkdir -p "$work"

scripts/sim_prepare.sh "$database" "$prepared" || fail "netlist and delays not prepared"
arranged=$prepared/timed
for file in "$arranged/netlist.v" "$arranged/names.tsv" "$arranged/$corner.sdf" "$prepared/sdf/$corner.sdf"; do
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

noise='sorry: ifnone with an edge-sensitive path|Timing checks are not supported'

iverilog -g2012 -DFUNCTIONAL -gspecify "-T$delay_select" -I "$work" -s scs_reset_sweep_tb -o "$work/sweep.vvp" \
  "$bench" "$arranged/netlist.v" "${models[@]}" > "$work/compile.log" 2>&1
compile_status=$?
if [ "$compile_status" -ne 0 ] || grep -Evq "$noise" "$work/compile.log"; then
  grep -Ev "$noise" "$work/compile.log" | head -20
  fail "compile error ($compile_status), log in $work/compile.log"
fi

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
pids=()
for index in "${!runs[@]}"; do
  timeout "$time_limit" vvp -n "$work/sweep.vvp" +sdf="$arranged/$corner.sdf" +step_ps="$step" \
    ${parts[$index]} > "$work/${runs[$index]}.log" 2>&1 &
  pids+=($!)
done
statuses=()
for pid in "${pids[@]}"; do
  wait "$pid"
  statuses+=($?)
done

for index in "${!runs[@]}"; do
  log=$work/${runs[$index]}.log
  echo "reset_sweep: run ${runs[$index]} (${parts[$index]})"
  grep -E '^reset_sweep: (the |a beat|[0-9]+ (writes|points)|VIOLATION|ERROR|register)|^(SWEEP|SDF)' "$log" | head -80
  [ "${statuses[$index]}" -ne 124 ] || fail "${runs[$index]} run time-out after $time_limit s, log in $log"
  [ "${statuses[$index]}" -eq 0 ] || fail "${runs[$index]} run ended with status ${statuses[$index]}, log in $log"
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
