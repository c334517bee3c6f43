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
# for each corner as sign-off scales them. Placement estimates are made
# first, so that every net that the repair adds or changes is estimated from
# its Steiner tree with the fitted layer values of rc.tcl. Without them the
# new nets of eco_frozen had no parasitics at all (EST-0027), and buffers
# sized on them drove up to 2.27 ns of slew once extracted.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}

# The flow's own mode: func timing with test_mode and scan_en left free, so
# that hold is repaired on the scan inputs too. In func mode, as in the ECO
# of eco_frozen, scan_en is held at 0 and two scan inputs kept a shift hold
# miss of -0.065 ns at the fast corner.
set ::env(SIGNOFF_MODE) flow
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

# A clock buffer whose loads see more slew at the slow corner than the aim
# that clock_resize.tcl sized the tree to is given the next drive strength,
# so that the extracted wires of the routed tree keep the clock slew bar of
# the typical corner. The aim is read from that script, which states it once.
set source [open [file join [file dirname [info script]] clock_resize.tcl]]
set text [read $source]
close $source
if {![regexp -line {^set ::scs::clock_slew_aim ([0-9.]+)$} $text -> clock_slew_aim]} {
  error "eco: no clock slew aim in clock_resize.tcl"
}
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
  if {$worst <= $clock_slew_aim} continue
  set next [dict get {1 2 2 4 4 8 8 16 16 16} $strength]
  if {$next == $strength} continue
  replace_cell [get_cells [$source getName]] sg13g2_buf_$next
  incr upsized
}
puts "eco: $upsized clock buffers upsized"

# A resized cell or a split net leaves the parasitics read from the SPEF in
# a state that stops the next insert_buffer or repair_design with EST-0104
# (two split nets in a third round with no resized cell did), so they are
# estimated and read again as at the start
if {$upsized || $split} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
}

# ------------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------------

# The link clock mux, a mux2_1, drove the link capture root, the FIFO's
# link-side SRAM tap, the link register tree and the res_clk pad tree over
# about 0.17 pF of wire spread across 850 um: 0.85 ns of slew and 0.81 ns of
# delay at the slow corner in eco_closure, which put the link registers
# 1.26 ns after the mean of the port registers in shift. A 16x buffer beside
# each clock mux whose output has more than one load takes all of them.
# insert_buffer keeps the parasitics consistent; a disconnected driver pin
# stopped repair_design with EST-0104.
set mux_buffers 0
foreach name {u_core/u_link_clock_mux/u_cell u_core/u_spi_clock_mux/u_cell} {
  set mux [$block findInst $name]
  if {$mux eq "NULL"} {
    error "eco: clock mux $name not found"
  }
  set iterms [list]
  set pins   [list]
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm getInst] ne $mux} {
      lappend iterms $iterm
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $pins] <= 1} continue
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_mux_drive -net_name clock_mux_drive
  [[lindex $iterms 0] getNet] setSigType CLOCK
  incr mux_buffers
}
puts "eco: $mux_buffers clock mux outputs buffered"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20 -verbose

# repair_design leaves some long two-pin nets into SRAM inputs over the
# macros' slew limit (u_acc2 A_ADDR[0] read 0.78 ns in eco_frozen). Each SRAM
# input still above 90% of the limit at the slow corner gets a buffer beside
# its pin, which takes the long wire on its own input, whose limit is four
# times higher. The limit is the smallest max_transition of the macros' slow
# Liberty files.
set sram_limit 1.0e9
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  set source [open $lib]
  foreach {- value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?} [read $source]] {
    set sram_limit [expr {min($sram_limit, $value)}]
  }
  close $source
}
if {$sram_limit > 100.0} {
  error "eco: no max_transition in the SRAM Liberty files"
}
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin is_clock]} continue
    if {[get_property $pin slew_max] < 0.9 * $sram_limit} continue
    # Beside the pin, outside the macro's nearer horizontal edge
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[ord::dbu_to_microns [$box yMin]] - 4.0}]
    } else {
      set y [expr {[ord::dbu_to_microns [$box yMax]] + 4.0}]
    }
    set location [list [ord::dbu_to_microns $x] $y]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
      -buffer_name sram_slew -net_name sram_slew
    incr sram_buffers
  }
}
puts "eco: $sram_buffers SRAM inputs buffered at their pins"

# repair_design leaves a register output over its capacitance limit when no
# larger scan flop fits (u_hist4 rdata[36], 318.3 fF against 300 fF after
# three rounds of eco_closure). A buffer beside each such driver takes all
# of its loads.
sta::with_output_to_variable violators {
  report_check_types -max_capacitance -violators
}
set cap_buffers 0
set cap_index   0
set cap_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach line [split $violators \n] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name port]} continue
  # The database keeps the brackets of bus names escaped
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  set driver [$inst findITerm $port]
  set net    [$driver getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  while {[$block findInst "cap_split$cap_index"] ne "NULL"} {
    incr cap_index
  }
  set buffer [odb::dbInst_create $block $cap_master "cap_split$cap_index"]
  set output [odb::dbNet_create $block "cap_split${cap_index}_net"]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr cap_buffers
}
puts "eco: $cap_buffers drivers over their capacitance limit buffered"

# The setup repair leaves the nets into the SRAM inputs as they are: when it
# buffered one (u_rec A_ADDR[8]), it stopped with GRT-0703, since the
# incremental global route has no segment at the macro pin, which lies off
# the routing grid (run record "SRAM clock trunk"). The cells that drive
# those nets may still be resized, and the hold repair below buffers them as
# before.
set macro_cells [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [get_cells [$inst getName]]
  }
}
set macro_input_nets [get_nets -of_objects [get_pins -of_objects $macro_cells \
  -filter "direction == input"]]
if {[llength $macro_cells] != 12 || ![llength $macro_input_nets]} {
  error "eco: [llength $macro_cells] SRAM macros and [llength $macro_input_nets] nets into their inputs found"
}
puts "eco: [llength $macro_input_nets] nets into the inputs of [llength $macro_cells] SRAM macros kept out of setup repair"

# The parasitics are extracted and scaled as sign-off's. Setup aims 0.22 ns
# above zero, 20 ps over the release's floor of +0.200 ns, for the nets that
# this round routes anew, which it times on estimates; the next round times
# them extracted.
set_dont_touch $macro_input_nets
repair_timing -setup -setup_margin 0.22 -repair_tns 100 -verbose

# Power recovery in the first round: the resizer takes cells down a size
# on paths with slack. It does not hold the setup margin that it is given:
# in the first trial it took the worst slack of the round from +0.426 to
# -0.056 ns over 990 cells. Setup repair therefore runs again at once with
# the same aim of 0.22 ns, so that the round leaves every path that the
# recovery touched at the release's floor of +0.200 ns or more with room
# for the reroute; the later rounds time the changes extracted and repair
# what fell short.
if {[regexp {5_4_eco_1\.odb$} $::env(ECO_OUTPUT)]} {
  repair_timing -recover_power 100 -setup_margin 0.25 -verbose
  report_worst_slack -max
  repair_timing -setup -setup_margin 0.22 -repair_tns 100 -verbose
  report_worst_slack -max
}
unset_dont_touch $macro_input_nets

# The forwarded res_clk brings its slow latency into the fast hold check
# while both corners are loaded, so the result port keeps out of this repair.
# The aim is 20 ps above zero plus the largest offset between the hold that
# the last round read on its input and sign-off's on the final database of
# release 1.0.1, by endpoint group: 29 ps at the SRAM inputs, 22 ps in the
# history rows, 9 ps or less elsewhere (run record "Power recovery"). On one
# database the rounds' reading equals sign-off's within 0.1 ps. repair_timing
# takes one margin, so the largest group's aim serves all.
# Hold repair keeps setup at the round's aim of 0.22 ns: without a setup
# margin it may take setup slack down to zero, and in the first trial of
# release 1.1 the third round started at +0.22 ns and the final layout
# ended at +0.149 ns, with a 0.65 ns hold delay cell on the worst path
# (u_acc4 sum to best_value).
set_false_path -hold -to [get_ports {res_d[*] res_valid}]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.22 -verbose

detailed_placement
check_placement -verbose
global_connect

source [file join [file dirname [info script]] eco_route.tcl]
