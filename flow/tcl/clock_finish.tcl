# ==============================================================================
# clock_finish.tcl  SRAM clock taps, timing repair and tree report
# ==============================================================================

set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------------------

# Clock arrival at a pin, given by name or as a timer object
proc scs::latency {pin} {
  if {![string match *_p_Pin $pin]} {
    set pin [get_pins $pin]
  }
  return [get_property $pin arrival_max_rise]
}

proc scs::pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc scs::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Net at the top of a tree branch, through buffers, inverters and clock gates
proc scs::tree_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
}

# Net that a branch of plain buffers starts from. A clock gate or inverter
# ends the branch, so a tap below it would gate or invert the SRAM clock.
proc scs::buffered_from {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

source [file join [file dirname [info script]] clock_balance.tcl]

# Flops of each tree root, with their clock pins
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  dict lappend flops [[scs::tree_root [$clock getNet]] getName] $clock
}

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Each SRAM is clocked from a buffer of its own beside its clock pins, fed
# from the point of the tree whose arrival, with that buffer and the wire to
# it, comes closest to 0.5 ns ahead of the registers within 250 um of the
# pins. This gives the SRAM inputs their hold time and the read path the
# same amount of setup.
set lead      0.5
set reach     [scs::dbu 250.0]
set buffer    [[ord::get_db] findMaster sg13g2_buf_4]

# A tree point drives the wire to its tap with a 16x buffer, about 80 ps a
# millimetre. The tap buffer adds about 150 ps, and the load of the tap
# wire slows the point itself by about as much again.
set tap_delay 0.3
set wire_rate [expr {0.08 / [scs::dbu 1000.0]}]

# Points of the built tree: nets driven by a clock buffer, each with its
# root, driver position and arrival
set points [list]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
  lappend points [list $net [scs::buffered_from $net] [scs::pin_point $driver] \
    [scs::latency "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
}

# A point that clocks a gate or mux directly would shift a whole gated
# branch, so it feeds no tap
proc scs::feeds_gate {net} {
  foreach iterm [$net getITerms] {
    if {[regexp {lgcp|mux} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Points of one root within reach of a tap, best first by the arrival
# that they promise with the tap buffer's delay and the wire to the tap. A
# point keeps room for one more load under the fanout limit of 8 and feeds
# one tap at most, so that taps do not slow each other.
proc scs::rank_points {points root location target delay rate reach} {
  set ranked [list]
  foreach point $points {
    lassign $point net from driver arrival
    set length [scs::distance $driver $location]
    if {$from ne $root || $length > $reach || [llength [$net getITerms]] > 8} continue
    if {[lsearch -exact $::scs::tapped $net] >= 0 || [scs::feeds_gate $net]} continue
    set guess [expr {$arrival + $delay + $length * $rate}]
    lappend ranked [list [expr {abs($guess - $target)}] $net]
  }
  return [lsort -real -index 0 $ranked]
}

set groups [dict create]
foreach entry $::scs::sram_clock_pins {
  lassign $entry name pin net
  dict lappend groups [list $name $net] $pin
}

set taps [list]
set ::scs::tapped [list]
dict for {key pins} $groups {
  lassign $key name net_name
  set inst  [$block findInst $name]
  set root  [$block findNet $net_name]
  set point [scs::pin_point [$inst findITerm [lindex $pins 0]]]

  # Registers around the pins
  set near [list]
  foreach clock [dict get $flops $net_name] {
    if {[scs::distance [scs::pin_point $clock] $point] < $reach} {
      lappend near [scs::latency "[[$clock getInst] getName]/CLK"]
    }
  }
  if {![llength $near]} {
    foreach clock [dict get $flops $net_name] {
      lappend near [scs::latency "[[$clock getInst] getName]/CLK"]
    }
  }
  set mean   [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
  set target [expr {$mean - $lead}]

  # Buffer just outside the halo, on the channel side of the pins
  set box  [$inst getBBox]
  set side [expr {[lindex $point 1] < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box yMin] : [$box yMax]}]
  set location [list [lindex $point 0] [expr {$edge + $side * [scs::dbu 14.0]}]]

  set ranked [scs::rank_points $points $root $location $target $tap_delay $wire_rate \
    [scs::dbu 1000.0]]
  if {$ranked eq {}} {
    set ranked [scs::rank_points $points $root $location $target $tap_delay $wire_rate \
      [scs::dbu 5000.0]]
  }
  if {$ranked eq {}} {
    error "no tree point for $name on $net_name"
  }
  set tap [lindex $ranked 0 1]
  lappend ::scs::tapped $tap

  set suffix [lindex [split $net_name /] end]
  set cell [odb::dbInst_create $block $buffer "${name}_${suffix}_tap"]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_${suffix}_tap"]
  $net setSigType CLOCK
  [$cell findITerm A] connect $tap
  [$cell findITerm X] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend taps [list $name $net_name [lindex $pins 0] $mean $target $cell [lrange $ranked 1 3]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# A tap that lands more than 150 ps off its target tries the next three
# points, measured one after the other, and keeps the best
set retried 0
foreach entry $taps {
  lassign $entry name net_name pin mean target cell others
  set input [$cell findITerm A]
  set best  [list [expr {abs([scs::latency $name/$pin] - $target)}] [$input getNet]]
  if {[lindex $best 0] < 0.15} continue
  foreach other $others {
    if {[lsearch -exact $::scs::tapped [lindex $other 1]] >= 0} continue
    $input disconnect
    $input connect [lindex $other 1]
    estimate_parasitics -placement
    set error [expr {abs([scs::latency $name/$pin] - $target)}]
    if {$error < [lindex $best 0]} {
      set best [list $error [lindex $other 1]]
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
  lappend ::scs::tapped [lindex $best 1]
  estimate_parasitics -placement
  incr retried
}
puts "clock_finish: [llength $taps] SRAM clock taps, $retried tried again"

# ------------------------------------------------------------------------------
# Tree report
# ------------------------------------------------------------------------------

proc scs::spread {pins} {
  set values [list]
  foreach pin $pins {
    lappend values [scs::latency $pin]
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%5d  %6.3f %6.3f %6.3f %6.3f" [llength $values] [lindex $values 0] $mean \
    [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

set report [open $::env(REPORTS_DIR)/4_clock.rpt w]
puts $report "Clock arrival at rising-edge register pins (ns, slow corner, with the edge time)"
puts $report [format "%-34s %5s  %6s %6s %6s %6s" tree pins min mean max spread]
dict for {root clocks} $flops {
  set pins [list]
  foreach clock $clocks {
    lappend pins "[[$clock getInst] getName]/CLK"
  }
  puts $report [format "%-34s %s" $root [scs::spread $pins]]
}

# Registers on port paths, by interface
proc scs::path_cells {args} {
  set cells [list]
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 10000 \
      -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[string first / [get_full_name $pin]] < 0} continue
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
        lappend cells $cell
      }
    }
  }
  return [lsort -unique $cells]
}

puts $report "\nRegisters on port paths"
foreach {interface ports} {
  link   {-from {lnk_d[*] lnk_valid lnk_frame}}
  result {-to {res_d[*] res_valid}}
  spi    {-from {spi_mosi} -to {spi_miso}}
} {
  set cells [list]
  foreach {direction names} $ports {
    lappend cells {*}[scs::path_cells $direction [get_ports $names]]
  }
  set pins [list]
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend pins $pin
      }
    }
  }
  puts $report [format "%-34s %s" $interface [scs::spread $pins]]
}

puts $report "\nGated branches against the ungated registers of their clock (ns)"
puts $report [format "%-58s %5s %8s %8s %8s" gate pins target before after]
foreach line $balance_report {
  puts $report $line
}

puts $report "\nSRAM clock taps (ns)"
puts $report [format "%-44s %-12s %8s %8s %8s %8s  %s" macro tree registers target pin lead tap]
foreach entry $taps {
  lassign $entry name net_name pin mean target cell
  set arrival [scs::latency $name/$pin]
  puts $report [format "%-44s %-12s %8.3f %8.3f %8.3f %8.3f  %s" $name $net_name $mean $target \
    $arrival [expr {$mean - $arrival}] [[[$cell findITerm A] getNet] getName]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_clock.rpt]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again now
# that it exists
set ::clock_tree_built 1
source $::env(SCS_SDC_FILE)
set_propagated_clock [all_clocks]

# With both corners in one session, the forwarded res_clk brings its
# slow-corner latency into the fast-corner hold check of the result port,
# which asks for about 3 ns of delay cells there. Sign-off times one corner
# at a time, so the result port is left out of hold repair here and its
# hold is read with the fast corner alone.
set_false_path -hold -to [get_ports {res_d[*] res_valid}]
estimate_parasitics -placement

proc scs::buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set before  [llength [$block getInsts]]
set buffers [scs::buffer_count]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement


set report [open $::env(REPORTS_DIR)/4_clock.rpt a]
puts $report "\nAfter repair: [expr {[llength [$block getInsts]] - $before}] cells added,\
  [expr {[scs::buffer_count] - $buffers}] of them buffers and delay cells"
foreach {check delay} {setup max hold min} {
  puts $report "$check over both corners: worst slack\
    [sta::format_time [sta::worst_slack_cmd $delay] 3] ns, total negative slack\
    [sta::format_time [sta::total_negative_slack_cmd $delay] 3] ns"
}
close $report
report_worst_slack -max
report_worst_slack -min
report_tns
