# ==============================================================================
# probe_scan_enable.tcl  a bad input for the scan_en trace of check_floorplan.tcl
# ==============================================================================
#
# Reads PROBE_DB, puts a new sg13g2_inv_1 between the scan_en tree and the
# test pin of the first clock gate (by name) that takes it, and writes the
# result to PROBE_OUT. check_floorplan.tcl must then report that gate.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

set gates [list]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] == 0} {
  error "probe_scan_enable: no clock gate in $::env(PROBE_DB)"
}
set name [lindex [lsort $gates] 0]
set pin  [[$block findInst $name] findITerm SCE]
set enable [$pin getNet]
if {$enable eq "NULL"} {
  error "probe_scan_enable: $name has no net on SCE"
}

set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] probe_scan_enable_inv]
set inverted [odb::dbNet_create $block probe_scan_enable_net]
$pin disconnect
[$inverter findITerm A] connect $enable
[$inverter findITerm Y] connect $inverted
$pin connect $inverted
puts "probe_scan_enable: $name SCE now through sg13g2_inv_1 from [$enable getName]"
puts "probe_scan_enable: GATE $name"
write_db $::env(PROBE_OUT)
