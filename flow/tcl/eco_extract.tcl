# ==============================================================================
# eco_extract.tcl  parasitics of the routed database for the ECO
# ==============================================================================

# Extraction rewrites some of the router's wires in the database, so it runs
# in a session of its own and only its SPEF is kept
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(ECO_SOURCE)
source [file join [file dirname [info script]] final_names.tcl]

# As sign-off extracts: the technology LEF's cut resistances, the kit's
# OpenRCX rules, and every capacitance scaled by 1.12 for the slow corner and
# 0.88 for the fast one (its maximum- and minimum-RC views)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_4_eco.spef

set source [open $::env(RESULTS_DIR)/5_4_eco.spef]
set text   [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "eco_extract: no '*C_UNIT 1 PF' line in the extracted SPEF"
  }
  set out [open $::env(RESULTS_DIR)/5_4_eco_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
}
