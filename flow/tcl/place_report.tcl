# ==============================================================================
# place_report.tcl  timing, congestion and picture of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# Timed in the functional mode, as sign-off will time it
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SCS_SDC_FILE)
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one: worst and total negative
# slack over all endpoints, then the worst path of each group
proc endpoint_slacks {delay scene} {
  set slacks [list]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend slacks [list [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]]
  }
  return [lsort -real -index 0 $slacks]
}

foreach {delay scene name} {max slow setup min fast hold} {
  set slacks [endpoint_slacks $delay $scene]
  set total 0.0
  set failing 0
  set by_pin [dict create]
  foreach entry $slacks {
    if {[lindex $entry 0] < 0} {
      set total [expr {$total + [lindex $entry 0]}]
      incr failing
      regsub {\[[0-9]+\]$} [lindex [split [lindex $entry 1] /] end] {} pin
      dict incr by_pin $pin
    }
  }
  set file [open $reports/3_place_$name.rpt w]
  puts $file [format "%s at %s: worst slack %.3f ns, total negative slack %.3f ns,\
    %d of %d endpoints failing" $name $scene [lindex $slacks 0 0] $total $failing [llength $slacks]]
  dict for {pin count} $by_pin {
    puts $file [format "%8d  failing at pins %s" $count $pin]
  }
  puts $file ""
  puts $file [format "%8s  %-64s %s" slack endpoint startpoint]
  foreach entry [lrange $slacks 0 39] {
    puts $file [format "%8.3f  %-64s %s" {*}$entry]
  }
  close $file
  report_checks -path_delay $delay -scenes $scene -group_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $reports/3_place_$name.rpt
}

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# A trial global route on the placed cells, not written back
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt \
  -verbose

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Display controls are given to save_image itself, since the batch session
# has no layout window
set plain {
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  -display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Rows/* false}
}
save_image -resolution 2.0 {*}$plain $reports/3_place.png
save_image -resolution 2.0 {*}$plain -display_option {{Heat Maps/Routing Congestion} true} \
  $reports/3_place_congestion.png
