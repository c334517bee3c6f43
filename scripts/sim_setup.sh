# ----------------------------------------------------------------------------
# sim_setup.sh  shared setup of the netlist simulations
# ----------------------------------------------------------------------------

# The sourcing script defines fail and usage, and the variables corner,
# work_root and time_limit where it uses the functions that read them

# ============================================================================
# Options
# ============================================================================

# option_variables maps each option to the variable that its value sets.
# Every other option, and an option without a value, calls usage.
parse_options() {
  positional=()
  while [ $# -gt 0 ]; do
    case $1 in
      -*)
        [ -n "${option_variables[$1]:-}" ] || usage
        printf -v "${option_variables[$1]}" '%s' "${2:-}"
        shift 2 || usage
        ;;
      *)
        positional+=("$1")
        shift
        ;;
    esac
  done
}

# Delay selection of the corner, which must be one of those given
select_corner() {
  local choice
  for choice; do
    if [ "$corner" = "$choice" ]; then
      case $corner in
        slow) delay_select=max ;;
        fast) delay_select=min ;;
      esac
      return
    fi
  done
  local choices="${*:1:$#-1}"
  fail "no corner '$corner', give ${choices// /, } or ${*: -1}"
}

# ============================================================================
# Tools, kit models and inputs
# ============================================================================

require_tools() {
  local tool
  for tool; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
  done
}

require_files() {
  local file
  for file; do
    [ -f "$file" ] || fail "missing $file"
  done
}

kit_models() {
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  cells=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  )
  pads=$kit/sg13g2_io/verilog/sg13g2_io.v
  srams=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  )
  macros=(
    "$pads"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "${srams[@]}"
  )
  models=("${cells[@]}" "${macros[@]}")
}

# ============================================================================
# Netlist, delays and cell models
# ============================================================================

# Every run of one layout works below the folder named after the layout's
# own folder, where the prepared netlist and delays are shared
make_work() {
  name=$(basename "$(dirname "$(realpath "$1")")")
  prepared=$work_root/$name
  work=$prepared/$2
  rm -rf "$work"
  mkdir -p "$work"
}

# A timed run needs the database for its delays. A netlist without one is
# arranged for the untimed run alone.
prepare_netlist() {
  local target=$1
  database=
  if [[ $target == *.odb ]]; then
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

  # The kit's cell models have no delays of their own, and without delays
  # their flops race through the clock tree and skip bits, so the untimed run
  # takes the cell functions from Liberty, where every flop updates by a
  # nonblocking assignment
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
}

# ============================================================================
# Compile and run
# ============================================================================

# The kit models have specify blocks with ifnone edge paths and timing
# checks, which Icarus reports and leaves out. Those messages are not shown.
noise='sorry: ifnone with an edge-sensitive path|Timing checks are not supported'

# The arguments after the top and the output name are further options and
# the files. With --no-warnings any other message of the compiler fails too.
compile_bench() {
  local strict=0
  if [ "$1" = --no-warnings ]; then
    strict=1
    shift
  fi
  local top=$1
  local output=$2
  shift 2

  iverilog -g2012 -DFUNCTIONAL -I "$work" -I tests -s "$top" -o "$work/$output" "$@" > "$work/compile.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] || { [ "$strict" = 1 ] && grep -Evq "$noise" "$work/compile.log"; }; then
    grep -Ev "$noise" "$work/compile.log" | head -20
    fail "compile error ($status), log in $work/compile.log"
  fi
}

# Each name in runs is one simulation with its own words of run_arguments,
# all side by side. Their exit codes go to statuses.
run_side_by_side() {
  local index
  local pid
  local pids=()
  for index in "${!runs[@]}"; do
    timeout "$time_limit" vvp -n "$1" "${plusargs[@]}" ${run_arguments[$index]} \
      > "$work/${runs[$index]}.log" 2>&1 &
    pids+=($!)
  done
  statuses=()
  for pid in "${pids[@]}"; do
    wait "$pid"
    statuses+=($?)
  done
}

check_status() {
  local label=$1
  local status=$2
  local log=$3
  [ "$status" -ne 124 ] || fail "$label time-out after $time_limit s, log in $log"
  [ "$status" -eq 0 ] || fail "$label ended with status $status, log in $log"
}
