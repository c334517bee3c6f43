# ==============================================================================
# clock_prepare.tcl  SRAM clock pins taken off the tree
# ==============================================================================

# The tree builder would balance the SRAM clock pins with the registers. They
# are taken off their clock nets here, and clock_finish.tcl hangs them back
# on the built tree ahead of the registers around them.
set ::scs::sram_clock_pins [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} continue
    lappend ::scs::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock_prepare: [llength $::scs::sram_clock_pins] SRAM clock pins held off the tree"
