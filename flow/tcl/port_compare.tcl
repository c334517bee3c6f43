# ==============================================================================
# port_compare.tcl  the result port's fast-corner hold under chosen settings
# ==============================================================================

# Times the result port's output hold on one database at the fast corner,
# one setting at a time, so that the ECO's port session and sign-off can be
# compared step by step. Run with plain openroad, from the project's root:
#   PC_DB       database
#   PC_LIBS     Liberty files of the fast corner (stdcells, SRAMs, pads)
#   PC_SPEF     SPEF of the fast corner; with PC_ESTIMATE=1 placement
#               estimates come first (as in the port session)
#   PC_MODE     func or bist
#   PC_REPORT   report to write
#   PC_CRPR     0 to turn clock reconvergence pessimism removal off
source flow/tcl/setup.tcl
define_corners fast
foreach lib $::env(PC_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(PC_DB)
source flow/tcl/final_names.tcl
if {[info exists ::env(PC_ESTIMATE)] && $::env(PC_ESTIMATE)} {
  set ::env(FINAL_CORNER) fast
  source flow/tcl/rc.tcl
  estimate_parasitics -placement
}
read_spef -corner fast $::env(PC_SPEF)
if {[info exists ::env(PC_CRPR)] && !$::env(PC_CRPR)} {
  sta::set_crpr_enabled 0
}
set ::env(SIGNOFF_MODE) $::env(PC_MODE)
set ::clock_tree_built 1
read_sdc flow/sdc/scs_chip.sdc
set_propagated_clock [all_clocks]

set out [open $::env(PC_REPORT) w]
foreach port_object [get_ports {res_d[*] res_valid}] {
  set path [lindex [find_timing_paths -path_delay min -to $port_object] 0]
  puts $out [format "slack %-12s %.4f" [get_full_name $port_object] [get_property $path slack]]
}
close $out
report_checks -path_delay min -to [get_ports {res_d[3]}] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 4 >> $::env(PC_REPORT)
