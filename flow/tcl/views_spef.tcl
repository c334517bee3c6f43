# ==============================================================================
# views_spef.tcl  parasitics of the final database by corner
# ==============================================================================

read_db $::env(VIEWS_DB)

# Extracted as sign-off extracts: the technology LEF's cut resistances, the
# kit's OpenRCX rules, and the capacitance scaled by 1.12 at the slow corner
# and 0.88 at the fast one. The unscaled file serves the typical corner.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set nominal $::env(VIEWS_OUT)/scs_chip_typ_1p20V_25C.spef
write_spef $nominal

# Corner scaling
set source [open $nominal]
set text   [read $source]
close $source
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "views_spef: no '*C_UNIT 1 PF' line in $nominal"
  }
  set out [open $::env(VIEWS_OUT)/scs_chip_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
}
