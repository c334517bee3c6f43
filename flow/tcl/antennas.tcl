# ==============================================================================
# antennas.tcl  antenna repair on the global routes
# ==============================================================================

# A margin of 30% on the ratio covers the difference between the router's
# estimate and the drawn wires
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
