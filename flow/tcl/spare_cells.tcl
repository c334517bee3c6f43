# ==============================================================================
# spare_cells.tcl  spare gate groups for metal-only changes
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

# Type, count in a group, and the level of each input. Flops take the
# design's scan flop with clock, data and scan pins low and reset high.
set plan {
  inv_1     2 {A 0}
  buf_2     1 {A 0}
  nand2_1   2 {A 0 B 0}
  nor2_1    2 {A 0 B 0}
  a21oi_1   1 {A1 0 A2 0 B1 0}
  o21ai_1   1 {A1 0 A2 0 B1 0}
  xor2_1    1 {A 0 B 0}
  mux2_1    1 {A0 0 A1 0 S 0}
  sdfrbpq_1 2 {CLK 0 D 0 SCD 0 SCE 0 RESET_B 1}
}
set tie_fanout 8

# Reach of the group sites, 10 um inside the 200 um that the final check
# allows, for legalization
set reach 190.0
set mouth [scs::dbu 50.0]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core    [$block getCoreArea]
set centre  [expr {([$core xMin] + [$core xMax]) / 2}]
set macros  [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set west_edge [$core xMin]
set east_edge [$core xMax]
set west_boxes [list]
foreach box $macros {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $centre} {
    set west_edge [expr {max($west_edge, $x1)}]
    lappend west_boxes $box
  } else {
    set east_edge [expr {min($east_edge, $x0)}]
  }
}

# Channels are the gaps of over 100 um between macros of the west column;
# the band above the top macro and below the bottom one are not channels
set west_boxes [lsort -integer -index 1 $west_boxes]
set channels   [list]
for {set k 1} {$k < [llength $west_boxes]} {incr k} {
  set below [lindex $west_boxes [expr {$k - 1}] 3]
  set above [lindex $west_boxes $k 1]
  if {$above - $below > [scs::dbu 100.0]} {
    lappend channels [list $below $above]
  }
}
set column_bottom [lindex $west_boxes 0 1]
set column_top    [lindex $west_boxes end 3]

proc scs::spare_region {x y} {
  upvar 1 channels channels column_bottom column_bottom column_top column_top \
    west_edge west_edge east_edge east_edge
  if {$y >= $column_top} {
    return "north band"
  }
  if {$y <= $column_bottom} {
    return "south band"
  }
  set k 1
  foreach channel $channels {
    if {$y > [lindex $channel 0] && $y < [lindex $channel 1]} {
      return "channel $k"
    }
    incr k
  }
  if {$x > $west_edge && $x < $east_edge} {
    return "spine"
  }
  return [expr {$x >= $east_edge ? "SPI edge" : "FIFO side"}]
}

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------

# scripts/spare_sites.py covers the rows that the keep-outs left. The last
# 50 um of each channel at the spine take no site, since the wires that
# cross the mouth need it.
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set rows_file  $::env(RESULTS_DIR)/spare_rows.txt
set sites_file $::env(RESULTS_DIR)/spare_sites.txt
set text [open $rows_file w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $text [format "row %.3f %.3f %.3f %.3f" [scs::um [$box xMin]] [scs::um [$box yMin]] \
    [scs::um [$box xMax]] [scs::um [$box yMax]]]
}
foreach channel $channels {
  lassign $channel y0 y1
  foreach {x0 x1} [list [expr {$west_edge - $mouth}] [expr {$west_edge + [scs::dbu 10.0]}] \
                        [expr {$east_edge - [scs::dbu 10.0]}] [expr {$east_edge + $mouth}]] {
    puts $text [format "keep %.3f %.3f %.3f %.3f" [scs::um $x0] [scs::um $y0] [scs::um $x1] [scs::um $y1]]
  }
}
close $text
puts [exec python3 $project/scripts/spare_sites.py $rows_file $reach $sites_file]

set sites [list]
set text [open $sites_file]
foreach line [split [string trim [read $text]] \n] {
  lassign $line x y
  lappend sites [list [scs::dbu $x] [scs::dbu $y]]
}
close $text
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [$core yMin]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Cells of a group stand in two rows around the site, flops in the first;
# detailed placement legalizes them with the rest
proc scs::spare_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set tielo   [$db findMaster sg13g2_tielo]
set tiehi   [$db findMaster sg13g2_tiehi]
set created [list]
set group   0
foreach site $sites {
  lassign $site site_x site_y
  set prefix [format "spare_g%02d" $group]
  set lines [list {} {}]
  foreach {type count inputs} $plan {
    set master [$db findMaster sg13g2_$type]
    for {set k 0} {$k < $count} {incr k} {
      set line [expr {[string match sdf* $type] ? 0 : 1}]
      lset lines $line [concat [lindex $lines $line] [list [list $master ${prefix}_${type}_$k $inputs]]]
    }
  }
  set lows  0
  set highs 0
  foreach line $lines {
    foreach entry $line {
      foreach {pin level} [lindex $entry 2] {
        incr [expr {$level ? "highs" : "lows"}]
      }
    }
  }
  for {set k 0} {$k < ($lows + $tie_fanout - 1) / $tie_fanout} {incr k} {
    lset lines 1 [concat [lindex $lines 1] [list [list $tielo ${prefix}_tielo_$k {}]]]
  }
  for {set k 0} {$k < ($highs + $tie_fanout - 1) / $tie_fanout} {incr k} {
    lset lines 0 [concat [lindex $lines 0] [list [list $tiehi ${prefix}_tiehi_$k {}]]]
  }

  set base_row [expr {($site_y - $row_origin) / $row_height}]
  set instances [list]
  foreach line $lines offset {0 1} {
    set width 0
    foreach entry $line {
      incr width [[lindex $entry 0] getWidth]
    }
    set x [expr {$site_x - $width / 2}]
    set y [expr {$row_origin + ($base_row + $offset) * $row_height}]
    foreach entry $line {
      lassign $entry master name inputs
      lappend instances [list [scs::spare_cell $block $master $name $x $y] $inputs]
      incr x [$master getWidth]
    }
  }

  # Ties in the order of their names, each input to the next free one
  set nets [dict create 0 {} 1 {}]
  set used [dict create 0 $tie_fanout 1 $tie_fanout]
  set ties [dict create 0 0 1 0]
  foreach entry $instances {
    lassign $entry inst inputs
    foreach {pin level} $inputs {
      if {[dict get $used $level] == $tie_fanout} {
        set kind  [expr {$level ? "tiehi" : "tielo"}]
        set tie   [$block findInst ${prefix}_${kind}_[dict get $ties $level]]
        set net   [odb::dbNet_create $block ${prefix}_[expr {$level ? "high" : "low"}]_[dict get $ties $level]]
        [$tie findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
        dict set nets $level $net
        dict set used $level 0
        dict incr ties $level
      }
      [$inst findITerm $pin] connect [dict get $nets $level]
      dict incr used $level
    }
  }
  foreach entry $instances {
    lappend created [lindex $entry 0]
  }
  puts [format "spare_cells: %s at (%.1f, %.1f) um, %s, %d cells" $prefix [scs::um $site_x] \
    [scs::um $site_y] [scs::spare_region $site_x $site_y] [llength $instances]]
  incr group
}

# ------------------------------------------------------------------------------
# Supplies and protection
# ------------------------------------------------------------------------------

# Protected only once their supplies are connected, which a protected cell
# is refused. Flops stay free until the tree scripts have run, since the
# tree builder stops at a protected register.
global_connect
set protected 0
foreach inst $created {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr protected
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare_cells: [llength $created] cells in $group groups, $protected of them protected now"
