# ==============================================================================
# hold_read.tcl  hold slack of every endpoint, as the ECO or sign-off reads it
# ==============================================================================

# Writes HOLD_READ_OUT, a table of every hold endpoint with less than
# HOLD_READ_BELOW ns of slack: pin, endpoint group, slack. Two readings of
# one database, for the correlation of the ECO's hold repair with sign-off
# (scripts/hold_correlation.py):
#   HOLD_READ_KIND=eco      as eco.tcl reads it: both corners loaded, the
#                           ECO's extraction (5_4_eco_CORNER.spef in
#                           HOLD_READ_SPEF_DIR), the flow's mode with
#                           test_mode and scan_en free, the result port out
#   HOLD_READ_KIND=estimate as the tree stage's repair reads it, with
#                           HOLD_SLACK_MARGIN: as eco, on the placement
#                           estimates of rc.tcl in place of the extraction
#   HOLD_READ_KIND=signoff  as sign-off reads it: the fast corner's Liberty
#                           alone, the mode HOLD_READ_MODE, sign-off's SPEF
#                           of the fast corner (HOLD_READ_SPEF)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set kind $::env(HOLD_READ_KIND)
if {$kind in {eco estimate}} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(HOLD_READ_DB)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  if {$kind eq "eco"} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(HOLD_READ_SPEF_DIR)/5_4_eco_$corner.spef
    }
  }
  set ::env(SIGNOFF_MODE) flow
  set ::clock_tree_built 1
  read_sdc $::env(SCS_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_false_path -hold -to [get_ports {res_d[*] res_valid}]
} elseif {$kind eq "signoff"} {
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(HOLD_READ_DB)
  set ::env(SIGNOFF_MODE) $::env(HOLD_READ_MODE)
  read_sdc $::env(SCS_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(HOLD_READ_SPEF)
} else {
  error "hold_read: HOLD_READ_KIND is $kind, not eco, estimate or signoff"
}

set block [ord::get_db_block]

# Endpoint group of a pin (pin_group.tcl), ports being the result port
source [file join [file dirname [info script]] pin_group.tcl]
proc scs::endpoint_group {pin} {
  if {[get_property $pin is_port]} {
    return "result port"
  }
  return [scs::pin_group [sta::sta_to_db_inst [get_cells -of_objects $pin]] \
    [get_property $pin lib_pin_name]]
}

set below $::env(HOLD_READ_BELOW)
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $below]
set out [open $::env(HOLD_READ_OUT) w]
puts $out "# hold_read.tcl $kind[expr {$kind eq "signoff" ? " $::env(HOLD_READ_MODE)" : ""}],\
  [file tail $::env(HOLD_READ_DB)], endpoints below $below ns"
puts $out [join {pin group slack_ns} \t]
set count 0
foreach path $paths {
  set pin [get_property $path endpoint]
  puts $out [join [list [get_full_name $pin] [scs::endpoint_group $pin] \
    [format %.4f [get_property $path slack]]] \t]
  incr count
}
close $out
puts "hold_read: $count endpoints below $below ns written to $::env(HOLD_READ_OUT)"
if {!$count} {
  error "hold_read: no hold endpoint below $below ns"
}
