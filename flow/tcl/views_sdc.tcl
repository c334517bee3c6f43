# ==============================================================================
# views_sdc.tcl  resolved constraints of one timing mode
# ==============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

set mode $::env(VIEW_MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SCS_SDC_FILE)

# The views are of the routed chip, so its clocks are propagated
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEWS_OUT)/scs_chip_$mode.sdc
