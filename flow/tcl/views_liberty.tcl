# ==============================================================================
# views_liberty.tcl  timing model of the chip at one corner
# ==============================================================================

# One session per corner, with only that corner's libraries loaded. With two
# corners in one session the fast model takes clock-to-output delays from
# the slow corner.
set corner $::env(VIEW_CORNER)
set kind   [string toupper [lindex [split $corner _] 0]]
foreach lib $::env(${kind}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_OUT)/scs_chip_$corner.spef

# ------------------------------------------------------------------------------
# Constraints of the model
# ------------------------------------------------------------------------------

# The func constraints, with two kinds of line left out. A board driver on an
# input would be counted into every arc of the model, and the board that uses
# the model adds its own. As a generated clock on its own port, res_clk would
# be modelled against itself, so it stays a plain output, timed from lnk_clk
# like the result data, and the budgets against it go with it.
set source [open $::env(VIEWS_OUT)/scs_chip_func.sdc]
set text   [read $source]
close $source

set drivers [regsub -all -line {^set_driving_cell .*$} $text {} text]
set forwarded [regsub -all -line \
  {^(create_generated_clock|set_clock_uncertainty|set_propagated_clock|set_output_delay) .*res_clk.*$} \
  $text {} text]
if {$drivers == 0 || $forwarded == 0} {
  error "views_liberty: scs_chip_func.sdc has no driving cells or no res_clk clock"
}

set model_sdc $::env(OBJECTS_DIR)/views_model_$corner.sdc
set out [open $model_sdc w]
puts -nonewline $out $text
close $out
read_sdc $model_sdc

write_timing_model -library_name scs_chip_$corner -cell_name scs_chip \
  $::env(VIEWS_OUT)/scs_chip_$corner.lib
