# ==============================================================================
# probe_spare.tcl  one spare input left floating, for the spare check
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(PROBE_DB)

set inst [[ord::get_db_block] findInst spare_g00_nand2_1_0]
if {$inst eq "NULL"} {
  error "probe_spare: no spare_g00_nand2_1_0 in the database"
}
# A protected cell and net refuse the change, so their flags are lifted
# around it
set pin [$inst findITerm B]
set net [$pin getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
puts "probe_spare: PIN spare_g00_nand2_1_0/B"
write_db $::env(PROBE_OUT)
