# ==============================================================================
# eco_capacitance.tcl  drive sizes on the last round's extracted wires
# ==============================================================================

# The last round's repair_design sizes the buffers that it adds on placement
# estimates, and no round times them extracted afterwards. In run rel_b two
# 1x fanout buffers of the third round drove 327.0 and 301.6 fF of routed
# wire, antenna diodes and pins at the slow corner, against their 300 fF
# limit. This session reads the extraction of the last round, as sign-off
# extracts it, and gives each buffer over its limit the smallest drive that
# takes its load with 10% to spare. The nets keep their wires; the cells
# that move on legalization are routed again.
source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]

# The layer values give the resizer its wire model; every net keeps its
# extracted parasitics
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}

set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(SCS_SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

source [file join [file dirname [info script]] route_setup.tcl]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Buffers over their capacitance limit
# ------------------------------------------------------------------------------

# Output limits of the buffers, from the slow Liberty files: the first
# max_capacitance after each buffer's cell header is that of its output
set buffer_limit [dict create]
foreach lib $::env(SLOW_LIB_FILES) {
  set source [open $lib]
  set cell ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell [expr {[regexp {^sg13g2_buf_\d+$} $name] ? $name : ""}]
    } elseif {$cell ne "" && [regexp {max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
      dict set buffer_limit $cell $value
      set cell ""
    }
  }
  close $source
}
if {[dict size $buffer_limit] < 4} {
  error "eco: buffer output limits not found in $::env(SLOW_LIB_FILES)"
}
puts "eco: buffer output limits $buffer_limit"

sta::with_output_to_variable violators {
  report_check_types -max_capacitance -violators
}

set resized 0
set left    0
foreach line [split $violators \n] {
  if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name port limit load]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> strength]} {
    puts "eco: $name/$port drives $load against $limit, not a buffer, left"
    incr left
    continue
  }
  set chosen ""
  foreach next {2 4 8 16} {
    if {$next <= $strength} continue
    if {[dict exists $buffer_limit sg13g2_buf_$next] &&
        [dict get $buffer_limit sg13g2_buf_$next] >= 1.1 * $load} {
      set chosen sg13g2_buf_$next
      break
    }
  }
  if {$chosen eq ""} {
    puts "eco: $name drives $load, more than any buffer takes, left"
    incr left
    continue
  }
  replace_cell [get_cells $name] $chosen
  puts "eco: $name drives $load against $limit, now $chosen"
  incr resized
}
puts "eco: $resized buffers over their capacitance limit resized, $left left"

# ------------------------------------------------------------------------------
# Setup by sizing alone
# ------------------------------------------------------------------------------

# In run rel_b the last round left +0.091 ns at the slow corner, on paths
# from the sequencer's tokens to the accumulator sums through a 1x
# placement buffer that drove 254 fF with 1.6 ns of slew. Cells are only
# resized here, so that every net keeps the wire that was extracted, to the
# rounds' aim of 0.22 ns.
repair_timing -setup -setup_margin 0.22 -repair_tns 100 -sequence "sizeup,swap" \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose

report_worst_slack -max
report_worst_slack -min

detailed_placement
check_placement -verbose
global_connect

source [file join [file dirname [info script]] eco_route.tcl]
