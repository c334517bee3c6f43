# ==============================================================================
# eco_port_hold.tcl  fast-corner hold repair with one corner loaded
# ==============================================================================

# With both corners in one session the forwarded res_clk takes its slow
# latency into the fast hold check of the result port, so the two-corner
# rounds leave the port out. This session loads the fast corner alone
# (CORNERS=fast), where the generated clock's latency is the fast one, and
# repairs hold there with the result port included. The extracted SPEF
# times every net, and the few new ones are estimated from placement.
source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]

# Placement estimates first, as in eco.tcl. Without them the nets of the
# buffers that this session puts ahead of the pads had no parasitics, and the
# session read 50 to 110 ps more hold at the result ports than sign-off found
# on the extracted layout of eco_closure (res_valid +0.066 against -0.002 ns).
estimate_parasitics -placement
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_fast.spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SCS_SDC_FILE)
set_propagated_clock [all_clocks]

report_checks -path_delay min -to [get_ports {res_d[*] res_valid}] -format end -group_path_count 9
report_worst_slack -min

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

source [file join [file dirname [info script]] route_setup.tcl]
global_route -start_incremental

repair_timing -hold -hold_margin 0.05 -verbose

# The repair leaves the net into an output pad alone. A result port still
# short of the margin gets the smallest cell ahead of its pad that covers it.
proc scs::port_hold {port} {
  set path [lindex [find_timing_paths -path_delay min -to [get_ports $port]] 0]
  return [get_property $path slack]
}

foreach port_object [get_ports {res_d[*] res_valid}] {
  set port [get_full_name $port_object]
  if {[scs::port_hold $port] >= 0.05} continue
  set input [[scs::pad $port] findITerm c2p]
  foreach cell {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    set added [insert_buffer -buffer_cell $cell -load_pins [get_pins "[[$input getInst] getName]/c2p"] \
      -buffer_name port_hold -net_name port_hold]
    puts [format "eco: %s hold %.3f ns with %s ahead of its pad" $port [scs::port_hold $port] $cell]
    if {[scs::port_hold $port] >= 0.05 || $cell eq "sg13g2_dlygate4sd3_1"} break
    set added [sta::sta_to_db_inst $added]
    set net   [[$added findITerm A] getNet]
    set wire  [[$added findITerm X] getNet]
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $added
    odb::dbNet_destroy $wire
  }
}
report_checks -path_delay min -to [get_ports {res_d[*] res_valid}] -format end -group_path_count 9

detailed_placement
check_placement -verbose
global_connect

source [file join [file dirname [info script]] eco_route.tcl]
