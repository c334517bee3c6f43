# ==============================================================================
# pin_group.tcl  endpoint group of a pin, for hold and its fixing cells
# ==============================================================================

# The group of an input pin of an instance: SRAM inputs, the result port
# (an output pad's input), scan inputs of registers (SCD, SCE), the link
# capture registers (clocked from link_capture*), or other register inputs
# by the unit below scs_core. clock_survey.tcl and hold_read.tcl share it.
proc scs::pin_group {inst pin} {
  if {[[$inst getMaster] isBlock]} {
    return "SRAM inputs"
  }
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    return "result port"
  }
  if {$pin in {SCD SCE}} {
    return "scan inputs"
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" &&
      [regexp {link_capture} [[$clock getNet] getName]]} {
    return "link capture"
  }
  set parts [split [$inst getName] /]
  return [expr {[lindex $parts 0] eq "u_core" && [llength $parts] > 2 ?
                "other: [lindex $parts 1]" : "other: top"}]
}
