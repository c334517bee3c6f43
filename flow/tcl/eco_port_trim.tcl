# ==============================================================================
# eco_port_trim.tcl  result-port hold on the extracted layout, second pass
# ==============================================================================

# The port session (eco_port_hold.tcl) times the cell that it puts ahead of
# a result pad on placement estimates. The estimate of the net that the cell
# splits put 0.060 pF on the scan mux ahead of res_d[3], where the routed and
# extracted net held 0.021 pF: the session read +0.058 ns of hold where
# sign-off read -0.008 ns on the same layout (run record "Result-port hold
# at its cause"). This pass reads the extraction of the routed port session,
# as sign-off extracts it, with the fast corner alone, and times each result
# port there. A port short of the aim gets the next cell of the ladder in
# place of the one ahead of its pad; the nets keep their extracted wires, so
# the new timing is read from them. A port with no such cell gets one as in
# the port session. Only func is timed: its result-port constraints and the
# paths to the port are those of bist (the SDC differs only for shift).
source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]
set aim   0.02

# Every net is routed and extracted; no placement estimate is made, so that
# no edit below brings one in
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_fast.spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SCS_SDC_FILE)
set_propagated_clock [all_clocks]

proc scs::port_hold {port} {
  set path [lindex [find_timing_paths -path_delay min -to [get_ports $port]] 0]
  return [get_property $path slack]
}

# The cell that drives a result pad's core pin
proc scs::pad_driver {port} {
  set input [[scs::pad $port] findITerm c2p]
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: no driver of the pad of $port"
}

set ladder {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ports [get_ports {res_d[*] res_valid}]
puts "eco: result-port hold on the extracted layout, before this pass"
foreach port_object $ports {
  set port [get_full_name $port_object]
  puts [format "eco: before %-12s %+.4f ns" $port [scs::port_hold $port]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
source [file join [file dirname [info script]] route_setup.tcl]
global_route -start_incremental

set swapped 0
set inserted 0
foreach port_object $ports {
  set port [get_full_name $port_object]
  if {[scs::port_hold $port] >= $aim} continue
  set driver [scs::pad_driver $port]
  set step   [lsearch -exact $ladder [[$driver getMaster] getName]]
  if {[string match port_hold* [$driver getName]] && $step >= 0} {
    # Up the ladder, in place, timed on the cell's extracted nets
    while {[scs::port_hold $port] < $aim && $step < [llength $ladder] - 1} {
      incr step
      replace_cell [get_cells [$driver getName]] [lindex $ladder $step]
      incr swapped
      puts [format "eco: %s hold %+.4f ns with %s ahead of its pad" $port [scs::port_hold $port] \
        [lindex $ladder $step]]
    }
  } else {
    # No cell of the port session: one as that session puts it
    set input [[scs::pad $port] findITerm c2p]
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins "[[$input getInst] getName]/c2p"] \
      -buffer_name port_hold -net_name port_hold
    incr inserted
    puts [format "eco: %s hold %+.4f ns with sg13g2_buf_1 ahead of its pad, on estimates" $port \
      [scs::port_hold $port]]
  }
  if {[scs::port_hold $port] < $aim} {
    puts [format "eco: %s stays at %+.4f ns, under the aim of %.3f ns" $port [scs::port_hold $port] $aim]
  }
}
puts "eco: $swapped cells ahead of result pads swapped, $inserted added"

detailed_placement
check_placement -verbose
global_connect

source [file join [file dirname [info script]] eco_route.tcl]
