# ==============================================================================
# groute_report.tcl  congestion map of the global route
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source [file join [file dirname [info script]] route_setup.tcl]

# The stored guides carry no usage, so the route is run again on the same
# cells with the stage's own layer settings, and not written back
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt -verbose

save_image -resolution 2.0 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Rows/* false} -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(REPORTS_DIR)/5_1_grt_congestion.png
