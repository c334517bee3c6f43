# ==============================================================================
# spare_report.tcl  picture of the spare groups
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(SPARE_DB)

# Only the macros, pads and spare cells are kept in the session, which writes
# nothing back, and no wire, supply or row is drawn
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]] && ![string match spare_g* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution 2.5 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Rows/* false} \
  $::env(SPARE_PICTURE)
