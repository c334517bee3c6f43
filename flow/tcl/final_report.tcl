# ==============================================================================
# final_report.tcl  final layout against floorplan, clock and area targets
# ==============================================================================

set tcl_dir [file dirname [file normalize [info script]]]

set db_file 6_final.odb
if {[info exists ::env(FINAL_DB)]} {
  set db_file $::env(FINAL_DB)
}
if {[file pathtype $db_file] ne "absolute"} {
  set db_file $::env(RESULTS_DIR)/$db_file
}

set report_file $::env(REPORTS_DIR)/final_report.txt
if {[info exists ::env(FINAL_REPORT)]} {
  set report_file [file normalize $::env(FINAL_REPORT)]
}

# ------------------------------------------------------------------------------
# Floorplan and scan
# ------------------------------------------------------------------------------

# The floorplan check reads the database and leaves its failures, its areas
# and the pads of each side behind
set ::env(CHECK_DB) $db_file
set floorplan_failures_returned 1
source [file dirname $tcl_dir]/check_floorplan.tcl

set report [list "Final layout report, [file tail $db_file]" "" \
  "Floorplan and scan targets (check_floorplan.tcl)" {*}$results]
foreach text $skipped {
  lappend report "skip  $text"
}

proc report_failure {text} {
  fail $text
  lappend ::report "FAIL  $text"
}

# ------------------------------------------------------------------------------
# Repair cells
# ------------------------------------------------------------------------------

# Hold repair names its cells hold<n>, setup repair rebuffer<n>. Delay cells
# are counted by master, wherever they came from.
set repair [dict create hold 0 hold_delay 0 rebuffer 0 delay 0 buffer 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set leaf   [lindex [split [$inst getName] /] end]
  set delay  [string match sg13g2_dlygate* $master]
  if {[string match hold* $leaf]} {
    dict incr repair hold
    dict incr repair hold_delay $delay
  } elseif {[string match rebuffer* $leaf]} {
    dict incr repair rebuffer
  }
  dict incr repair delay $delay
  dict incr repair buffer [string match sg13g2_buf_* $master]
}

# Macro inputs whose driver is a hold buffer
set macro_inputs 0
set held_inputs  0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    incr macro_inputs
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] &&
          [string match hold* [lindex [split [[$other getInst] getName] /] end]]} {
        incr held_inputs
      }
    }
  }
}

lappend report "" "Repair cells" \
  [format "  %-36s %6d (%d of them delay cells)" "hold buffers (hold*)" \
    [dict get $repair hold] [dict get $repair hold_delay]] \
  [format "  %-36s %6d of %d" "macro inputs driven by a hold buffer" $held_inputs $macro_inputs] \
  [format "  %-36s %6d" "setup buffers (rebuffer*)" [dict get $repair rebuffer]] \
  [format "  %-36s %6d" "delay cells (sg13g2_dlygate*)" [dict get $repair delay]] \
  [format "  %-36s %6d" "buffers (sg13g2_buf_*)" [dict get $repair buffer]]

# ------------------------------------------------------------------------------
# Clock tree cells and clock power
# ------------------------------------------------------------------------------

# Buffers, inverters and delay cells that drive a clock net, with the SRAM
# taps and the delay cells ahead of the clock gates
set tree_cells 0
set tree_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  incr tree_cells
  set tree_area [expr {$tree_area + double([$master getWidth]) * [$master getHeight]}]
}
lappend report "" "Clock tree" \
  [format "  %-36s %6d, %.0f um2" "buffers, inverters and delay cells" $tree_cells \
    [expr {$tree_area / $unit / $unit}]]

# Clock power comes from the sign-off run whose parasitics this report reads
if {[info exists ::env(FINAL_SIGNOFF_REPORT)] && [file exists $::env(FINAL_SIGNOFF_REPORT)]} {
  set status [catch {
    exec python3 -c {import json, sys
figures = json.load(open(sys.argv[1])).get("figures", {})
print(figures["clock_power_mw"], figures.get("power_mw", "-"))} $::env(FINAL_SIGNOFF_REPORT)
  } power]
  if {$status} {
    report_failure "clock power: no clock_power_mw figure in $::env(FINAL_SIGNOFF_REPORT)"
  } else {
    lassign $power clock_mw total_mw
    lappend report [format "  %-36s %6.2f mW of %s mW (sign-off power)" "clock power" $clock_mw $total_mw]
  }
} else {
  report_failure "clock power: no sign-off report given (FINAL_SIGNOFF_REPORT)"
}

# ------------------------------------------------------------------------------
# Area and outline
# ------------------------------------------------------------------------------

# The north pad row sets the die width: its pads and fillers between the two
# corners, then the corner cells, bond pads and seal ring on either side
lappend report "" "Area and outline (um, um2)"
set north [lsort -integer -index 0 [dict get $sides north]]
set corners [list]
if {[llength $north]} {
  set row_top [[[lindex $north 0 1] getBBox] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_Corner" && [[$inst getBBox] yMax] == $row_top} {
      lappend corners [$inst getBBox]
    }
  }
}
if {[llength $corners] == 2} {
  set corners  [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $corners]
  set inner_x0 [[lindex $corners 0] xMax]
  set inner_x1 [[lindex $corners 1] xMin]
  set gap      [expr {[[[lindex $north 0 1] getBBox] xMin] - $inner_x0}]
} else {
  report_failure "outline: [llength $north] north pads and [llength $corners] corners beside them"
  set inner_x0 [$die xMin]
  set inner_x1 [$die xMax]
  set gap      0
}

set die_width   [$die dx]
set core_width  [$core dx]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set south       [expr {[$core yMin] - [$die yMin]}]
set north_side  [expr {[$die yMax] - [$core yMax]}]

# Outline that the target utilization would give, for comparison with the
# frozen one
set target      [expr {$utilization_target / 100.0}]
set rows        [expr {int(ceil(($cell_area + $macro_area) / $target / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + $south + $north_side}]
set proposed    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# The macro columns hang from the north band, so the south band is what the
# new height leaves under them
set lowest [$core yMax]
foreach inst $macros {
  set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
}
set south_band [scs::um [expr {$core_height - ([$core yMax] - $lowest)}]]

lappend report \
  [format "  %-36s %12.0f" "standard cells, no fill or decap" [expr {$cell_area / $unit / $unit}]] \
  [format "  %-36s %12.0f" "macros" [expr {$macro_area / $unit / $unit}]] \
  [format "  %-36s %12.2f (%d pads, %.2f to each corner)" "north pad row" \
    [scs::um [expr {$inner_x1 - $inner_x0}]] [llength $north] [scs::um $gap]] \
  [format "  %-36s %12.2f (row + 2 x %.2f corner, bond pad, seal ring)" "die width" \
    [scs::um $die_width] [scs::um [expr {$inner_x0 - [$die xMin]}]]] \
  [format "  %-36s %12.2f (%.2f west, %.2f east of the ring)" "core width" [scs::um $core_width] \
    [scs::um [expr {[$core xMin] - $inner_x0}]] [scs::um [expr {$inner_x1 - [$core xMax]}]]] \
  [format "  %-36s %12.2f (%.2f south, %.2f north)" "pad ring and band, height" \
    [scs::um [expr {$south + $north_side}]] [scs::um $south] [scs::um $north_side]] \
  [format "  %-36s %12.2f x %.2f, utilization %.1f%%" "current core" [scs::um $core_width] \
    [scs::um [$core dy]] $utilization] \
  [format "  %-36s %12.2f x %.2f, %d rows of %.2f" "core at $utilization_target%" \
    [scs::um $core_width] [scs::um $core_height] $rows [scs::um $row_height]] \
  [format "  %-36s %12.2f x %.2f, utilization %.1f%%" "proposed die" [scs::um $die_width] \
    [scs::um $die_height] $proposed] \
  [format "  %-36s %12.2f under the macro columns" "proposed south band" $south_band] \
  [format "  DIE_AREA  = %g %g %g %g" [scs::um [$die xMin]] [scs::um [$die yMin]] \
    [scs::um [$die xMax]] [scs::um [expr {[$die yMin] + $die_height}]]] \
  [format "  CORE_AREA = %g %g %g %g" [scs::um [$core xMin]] [scs::um [$core yMin]] \
    [scs::um [$core xMax]] [scs::um [expr {[$core yMin] + $core_height}]]]
if {$south_band < $channel_min} {
  report_failure [format "outline: the proposed core leaves %.1f um under the macro columns,\
    a channel needs %.1f" $south_band $channel_min]
}

# ------------------------------------------------------------------------------
# Clock arrival and SRAM hold by corner
# ------------------------------------------------------------------------------

# One openroad session per corner. With both corners loaded in one session
# the fast view takes some delays from the slow one.
set ::env(FINAL_DB_PATH) $db_file
file mkdir [file dirname $report_file]
foreach corner {slow fast} {
  set part "[file rootname $report_file]_$corner.txt"
  file delete $part
  set ::env(FINAL_CORNER) $corner
  set ::env(FINAL_PART)   $part
  set status [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads [ord::thread_count] \
      $tcl_dir/final_clock.tcl >@ stdout 2>@ stderr
  }]

  if {![file exists $part]} {
    lappend report ""
    report_failure "$corner corner: the session ended without its figures"
    continue
  }
  set channel [open $part]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  lappend report "" {*}$lines
  set found 0
  foreach line $lines {
    if {[string match "FAIL  *" $line]} {
      lappend failures "$corner corner: [string range $line 6 end]"
      incr found
    }
  }
  if {$status && !$found} {
    report_failure "$corner corner: the session failed with no failure listed"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  lappend report "" "final_report: [llength $failures] failures"
} else {
  lappend report "" "final_report: all targets met"
}
set channel [open $report_file w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
puts "final_report: written to $report_file"
if {[llength $failures]} {
  exit 1
}
