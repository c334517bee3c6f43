# ==============================================================================
# cell_count.tcl  standard cells of the netlist by unit
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(COUNT_DB) $::env(COUNT_SDC)

# Cells are counted under the unit below scs_core (u_core/u_sequencer/...),
# or under the top outside it. Buffers and tie cells are counted apart.
set block [ord::get_db_block]
set units [dict create]
set count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] eq "COVER"} continue
  set path [split [$inst getName] /]
  if {[lindex $path 0] eq "u_core" && [llength $path] > 2} {
    set unit [lindex $path 1]
  } elseif {[lindex $path 0] eq "u_core"} {
    set unit u_core
  } else {
    set unit top
  }
  set name [$master getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    set kind buffers
  } elseif {[string match sg13g2_tie* $name]} {
    set kind ties
  } else {
    set kind logic
    if {[$master isSequential]} {
      dict incr count [list $unit flops]
    }
  }
  dict incr count [list $unit $kind]
  if {$kind eq "logic"} {
    dict incr count [list $unit area] [expr {[$master getWidth] * [$master getHeight]}]
  }
  dict set units $unit {}
}

set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set total [dict create logic 0 flops 0 buffers 0 ties 0 area 0]
set lines [list]
lappend lines [format "%-22s %8s %8s %8s %8s %12s" unit logic flops buffers ties "logic um2"]
foreach unit [lsort [dict keys $units]] {
  set row [list]
  foreach kind {logic flops buffers ties area} {
    set key [list $unit $kind]
    set value [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
    dict incr total $kind $value
    lappend row $value
  }
  lassign $row logic flops buffers ties area
  lappend lines [format "%-22s %8d %8d %8d %8d %12.0f" $unit $logic $flops $buffers $ties [expr {$area / $micron2}]]
}
dict with total {
  lappend lines [format "%-22s %8d %8d %8d %8d %12.0f" total $logic $flops $buffers $ties [expr {$area / $micron2}]]
}

set report [open $::env(REPORTS_DIR)/$::env(COUNT_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
