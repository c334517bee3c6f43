# ==============================================================================
# check_floorplan.tcl  placed design against the floorplan and scan targets
# ==============================================================================

source $::env(PLATFORM_TCL)

set db_file $::env(CHECK_DB)
if {[file pathtype $db_file] ne "absolute"} {
  set db_file $::env(RESULTS_DIR)/$db_file
}
read_db $db_file

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set unit     [$block getDbUnitsPerMicron]
set failures [list]
set skipped  [list]
set results  [list]

proc fail {text} {
  lappend ::failures $text
  lappend ::results "FAIL  $text"
  puts "FAIL  $text"
}

proc pass {text} {
  lappend ::results "pass  $text"
  puts "pass  $text"
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Pad order of the specification, each edge in clockwise order
set pad_order {
  north {
    IOVSS IOVDD
    lnk_d[0] lnk_d[1] lnk_d[2] lnk_d[3] lnk_d[4] lnk_d[5] lnk_d[6] lnk_d[7]
    lnk_valid lnk_frame lnk_clk res_clk res_valid
    res_d[0] res_d[1] res_d[2] res_d[3] res_d[4] res_d[5] res_d[6] res_d[7]
    IOVDD IOVSS
  }
  east  {spi_sclk spi_cs_n spi_mosi spi_miso VDD VSS VDD VSS}
  south {IOVDD IOVSS VDD VSS clk VDD VSS rst_n}
  west  {scan_en test_mode VDD VSS VDD VSS irq}
}

# Macro columns from north to south: the edge that the pins face
set macro_plan {
  west {u_fifo N u_hist0 S u_hist1 N u_hist2 S u_hist3 N u_hist4 S}
  east {u_rec  N u_acc0  S u_acc1  N u_acc2  S u_acc3  N u_acc4  S}
}

set channel_min      180.0
set channel_max      360.0
set north_band_min   100.0
set halo             10.0
set utilization_target 53.0
set utilization_min  51.0
set utilization_max  55.0
set signal_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers      {Metal1 Metal5 TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

# A pad is named by its port, or by its supply for the supply pads
proc pad_name {inst} {
  set master [[$inst getMaster] getName]
  set supply {
    sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS
    sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS
  }
  if {[dict exists $supply $master]} {
    return [dict get $supply $master]
  }
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "?[$inst getName]"
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    return [$bterm getName]
  }
  return "?[$inst getName]"
}

set die [$block getDieArea]
set sides [dict create north {} east {} south {} west {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set distance [dict create \
    north [expr {[$die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  switch $side {
    north { set key [$box xMin] }
    east  { set key [expr {-[$box yMin]}] }
    south { set key [expr {-[$box xMin]}] }
    west  { set key [$box yMin] }
  }
  dict lappend sides $side [list $key $inst]
}

set supply_kinds {VDD VSS IOVDD IOVSS}
dict for {side expected} $pad_order {
  set placed [lsort -integer -index 0 [dict get $sides $side]]
  set names [lmap entry $placed { pad_name [lindex $entry 1] }]
  if {$names ne [lrange $expected 0 end]} {
    fail "$side pads, clockwise: [join $names]; planned: [join $expected]"
  } else {
    pass "$side pads in the planned order ([llength $names])"
  }

  # No two supply pads may abut, a filler has to stand between them
  set previous {}
  foreach entry $placed {
    set inst [lindex $entry 1]
    if {$previous ne "" && [pad_name $inst] in $supply_kinds && [pad_name $previous] in $supply_kinds} {
      set a [$previous getBBox]
      set b [$inst getBBox]
      set gap [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
      if {$gap <= 0} {
        fail "supply pads [$previous getName] and [$inst getName] abut on the $side edge"
      }
    }
    set previous $inst
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Edge that the signal pins of a placed macro face
proc facing {inst} {
  if {[catch {scs::pin_edge [$inst getMaster]} edge] || $edge ni {N S}} {
    return "pins on $edge"
  }
  switch [$inst getOrient] {
    R0 - MY   { return $edge }
    MX - R180 { return [string map {N S S N} $edge] }
    default   { return "rotated [$inst getOrient]" }
  }
}

set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set before [llength $failures]
dict for {side plan} $macro_plan {
  set column [list]
  foreach {name edge} $plan {
    if {[catch {scs::macro $name} inst]} {
      fail "$name: $inst"
      continue
    }
    set box [$inst getBBox]
    lappend column $name $edge $inst
    if {[facing $inst] ne $edge} {
      fail "$name faces [facing $inst], planned $edge"
    }
    if {($side eq "west" && [$box xMin] != [$core xMin]) ||
        ($side eq "east" && [$box xMax] != [$core xMax])} {
      fail "$name is not flush with the $side core edge"
    }
  }

  # Down the column: the north band, then channels wherever a pin edge
  # faces south, and back-to-back pairs elsewhere
  set above [$core yMax]
  set above_edge S
  foreach {name edge inst} $column {
    set box [$inst getBBox]
    set space [scs::um [expr {$above - [$box yMax]}]]
    if {$above == [$core yMax]} {
      if {$space < $north_band_min} {
        fail "$name leaves a north band of $space um"
      }
    } elseif {$above_edge eq "S" || $edge eq "N"} {
      if {$above_edge ne "S" || $edge ne "N"} {
        fail "$name: pin edges do not face each other across the channel above it"
      } elseif {$space < $channel_min || $space > $channel_max} {
        fail "$name: channel above it is $space um high"
      }
    }
    set above [$box yMin]
    set above_edge $edge
  }
  if {$above_edge eq "S" && [scs::um [expr {$above - [$core yMin]}]] < $channel_min} {
    fail "$side column: no channel under its last macro"
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, 12 planned"
} elseif {[llength $failures] == $before} {
  pass "12 macros in two columns, pin edges facing across the channels"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No row and no cell within the halo of a macro
set halo_dbu [expr {round($halo * $unit)}]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      fail "row [$row getName] enters the halo of [$inst getName]"
      incr intrusions
      break
    }
  }
}

# Cells are judged once they stand on rows. After global placement only the
# rows are judged, and the detailed placer keeps cells on them.
set row_ys [dict create]
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
set cells [list]
set floating 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} continue
  if {[dict exists $row_ys [lindex [$inst getLocation] 1]]} {
    lappend cells $inst
  } else {
    incr floating
  }
}
if {$floating} {
  lappend skipped "cells in halos: $floating cells not yet on rows, only the rows are judged"
} else {
  foreach inst $cells {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x > [$box xMin] - $halo_dbu && $x < [$box xMax] + $halo_dbu &&
          $y > [$box yMin] - $halo_dbu && $y < [$box yMax] + $halo_dbu} {
        if {$intrusions < 10} {
          fail "[$inst getName] stands within the halo of [$macro getName]"
        }
        incr intrusions
      }
    }
  }
}
if {$intrusions == 0} {
  pass "[expr {$floating ? "rows" : "rows and cells"}] keep $halo um from every macro"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Fillers and decap cells (CORE SPACER in the kit LEF) and tap cells take no
# part, so the figure is the same before and after the fill step
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set line [format "core utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization [expr {$cell_area / $unit / $unit}] [expr {$macro_area / $unit / $unit}] \
  [expr {$core_area / $unit / $unit}]]
# The outline is frozen at 53%. Closure moves the final figure, which must
# stay within 2 points of it. Before the tree and repairs only the upper
# bound applies.
set final_layout [info exists floorplan_failures_returned]
if {$utilization > $utilization_max} {
  fail "$line, above $utilization_max%"
} elseif {$final_layout && $utilization < $utilization_min} {
  fail "$line, below $utilization_min%"
} else {
  pass "$line, outline at $utilization_target%"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_flops  0
set plain_flops [list]
set gates       [list]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain_flops [$inst getName]
  } elseif {$name eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $plain_flops] || $scan_flops == 0} {
  fail "$scan_flops scan flops and [llength $plain_flops] plain flops ([lrange $plain_flops 0 4])"
} else {
  pass "$scan_flops flops, every one a scan flop"
}

# Clock gates take scan_en on their test pin, through buffers at most. The
# kit's delay gates are buffers too: the ECO's power recovery swaps a repair
# buffer of the scan_en tree for sg13g2_dlygate4sd3_1, the same function at
# less drive. Inverters, logic gates and anything else stop the trace.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [list]
foreach iterm [$scan_enable getITerms] {
  set pad [$iterm getInst]
  set out [$pad findITerm p2c]
  if {$out ne "NULL" && [$out getNet] ne "NULL"} {
    lappend enable_nets [$out getNet]
  }
}
for {set k 0} {$k < [llength $enable_nets]} {incr k} {
  foreach iterm [[lindex $enable_nets $k] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate4sd*_1 $master])
        && [$iterm isInputSignal]} {
      set out [$inst findITerm X]
      if {[$out getNet] ni $enable_nets} {
        lappend enable_nets [$out getNet]
      }
    }
  }
}
set free_gates 0
foreach gate $gates {
  if {[[$gate findITerm SCE] getNet] ni $enable_nets} {
    fail "clock gate [$gate getName] does not take scan_en"
    incr free_gates
  }
}
if {[llength $gates] == 0} {
  fail "no clock gate from the RTL in the design"
} elseif {$free_gates == 0} {
  pass "[llength $gates] clock gates, every test pin on scan_en"
}

lappend skipped "scan chains: stitched after placement, not judged here"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
if {$max_layer ne [lindex $signal_layers end] || $min_layer ni $signal_layers} {
  fail "signal routing set to $min_layer-$max_layer, planned Metal1 to Metal5"
} else {
  pass "signal routing $min_layer-$max_layer"
}

# Supply wires: Metal1 rails, Metal5 only over the macros and their halos,
# TopMetal1 running north to south and TopMetal2 east to west in the core
set stray 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $grid_layers} {
        fail "$net wire on $layer"
        incr stray
        continue
      }
      set inside [expr {[$sbox xMin] >= [$core xMin] && [$sbox xMax] <= [$core xMax] &&
                        [$sbox yMin] >= [$core yMin] && [$sbox yMax] <= [$core yMax]}]
      if {!$inside} continue

      # Small fill patches that pdngen adds beside via stacks are no straps
      if {[$sbox getWireShapeType] ne "STRIPE"} continue
      if {$layer eq "Metal5"} {
        set over 0
        foreach macro $macros {
          set box [$macro getBBox]
          if {[$sbox xMin] >= [$box xMin] - $halo_dbu && [$sbox xMax] <= [$box xMax] + $halo_dbu &&
              [$sbox yMin] >= [$box yMin] - $halo_dbu && [$sbox yMax] <= [$box yMax] + $halo_dbu} {
            set over 1
          }
        }
        if {!$over} {
          fail "$net strap on Metal5 outside the macros at [scs::um [$sbox xMin]] [scs::um [$sbox yMin]]"
          incr stray
        }
      } elseif {$layer eq "TopMetal1" && [$sbox getDX] > [$sbox getDY]} {
        fail "$net strap on TopMetal1 runs east to west at [scs::um [$sbox xMin]] [scs::um [$sbox yMin]]"
        incr stray
      } elseif {$layer eq "TopMetal2" && [$sbox getDY] > [$sbox getDX]} {
        fail "$net strap on TopMetal2 runs north to south at [scs::um [$sbox xMin]] [scs::um [$sbox yMin]]"
        incr stray
      }
    }
  }
}
if {$stray == 0} {
  pass "core grid on [join $grid_layers {, }], Metal5 only over the macros"
}

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} {
  lappend skipped "signal wires: $routed nets routed, their layers are left to the routing check"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach text $skipped {
  puts "skip  $text"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $db_file"
} else {
  puts "check_floorplan: all targets met in $db_file"
}

# final_report.tcl sources this script and takes the failures over
if {[info exists ::floorplan_failures_returned]} {
  return
}
if {[llength $failures]} {
  exit 1
}
