# ==============================================================================
# probe_place_guard.tcl  a spare flop on live data, for the placement guard
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(PROBE_DB)

# The data pin of the first spare flop leaves its tie cell for the output of
# the scan_en pad, a live net with no clock at the flop
set block [ord::get_db_block]
set inst  [$block findInst spare_g00_sdfrbpq_1_0]
if {$inst eq "NULL"} {
  error "probe_place_guard: no spare_g00_sdfrbpq_1_0 in the database"
}
set pin [$inst findITerm D]
set net [$pin getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$pin connect [[[scs::pad scan_en] findITerm p2c] getNet]
puts "probe_place_guard: PIN spare_g00_sdfrbpq_1_0/D"
write_db $::env(PROBE_OUT)
