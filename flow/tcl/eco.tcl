# ==============================================================================
# eco.tcl  timing and electrical repair of the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] final_names.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The repair works on the parasitics extracted by eco_extract.tcl, scaled
# for each corner as sign-off scales them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SCS_SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

source [file join [file dirname [info script]] route_setup.tcl]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------------------

# The roots of some gated trees drive 16 buffers. A copy of the root buffer
# takes the western half of the loads.
proc scs::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [scs::driver_of $net]
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  if {![regexp {^sg13g2_buf_} [[$source getMaster] getName]]} continue
  set loads [list]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $x $iterm]
    }
  }
  if {[llength $loads] <= 8} continue

  # Loads in groups of at most 8 from west to east: the first stays on the
  # buffer, each other group gets a copy of it. A later round may split a
  # net again, so copies take the first free name.
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  set index  0
  for {set first $size} {$first < [llength $loads]} {incr first $size} {
    while {[$block findInst "[$source getName]_split$index"] ne "NULL"} {
      incr index
    }
    set name "[$source getName]_split$index"
    set copy [odb::dbInst_create $block [$source getMaster] $name]
    $copy setLocation {*}[$source getLocation]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$source findITerm A] getNet]
    [$copy findITerm X] connect $output
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $output
    }
  }
  incr split
}
puts "eco: $split clock nets split"

# ------------------------------------------------------------------------------
# Slow clock edges
# ------------------------------------------------------------------------------

# A clock buffer whose register pins see more than 0.3 ns of slew at the
# slow corner is given the next drive strength
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [scs::driver_of $net]
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  if {![regexp {^sg13g2_buf_(\d+)$} [[$source getMaster] getName] -> strength]} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst < 0.3} continue
  set next [dict get {1 2 2 4 4 8 8 16 16 16} $strength]
  if {$next == $strength} continue
  $source swapMaster [[ord::get_db] findMaster sg13g2_buf_$next]
  incr upsized
}
puts "eco: $upsized clock buffers upsized"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -verbose

# The parasitics are extracted and scaled as sign-off's. Setup aims 0.1 ns
# above zero for the nets that this round routes anew, which it times on
# estimates; the next round times them extracted.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose

# The forwarded res_clk brings its slow latency into the fast hold check
# while both corners are loaded, so the result port keeps out of this repair
set_false_path -hold -to [get_ports {res_d[*] res_valid}]
repair_timing -hold -hold_margin 0.08 -verbose

detailed_placement
check_placement -verbose
global_connect

source [file join [file dirname [info script]] eco_route.tcl]
