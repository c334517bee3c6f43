# ==============================================================================
# clock_resize.tcl  clock buffers sized to their loads
# ==============================================================================

# The tree builder takes the 16x buffer at every level, leaves included
# (record "Clock structure at the tree stage", section 2), and a buffer list
# does not change that. Here every buffer of the register tree, the tree
# builder's own and the gate and fanout buffers that clock_finish.tcl adds,
# starts at the smallest size of the list, and a buffer whose loads see a
# slew above the aim at the slow corner goes one size up, round by round,
# until no buffer does. A buffer that goes up adds load to the one above it,
# which the next round reads. The fanout limit of 8 is left as it is: only
# drive strengths change. clock_balance.tcl re-balances the latency after
# this pass. The buffers are taken in the order of their names, so that the
# result does not depend on the order of handles in the session.

set ::scs::clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Slew aim at the loads of each buffer, slow corner, in ns. The sign-off bar
# is 0.150 ns at the typical corner, where slews came out at about 0.65 of
# the slow corner's in run release_1_0_1 (0.129 ns typical against 0.203 ns
# slow at the tree stage); the extracted wires of the routed layout add to
# the estimate of the tree stage.
set ::scs::clock_slew_aim 0.17

# The tree builder names its buffers clkbuf_* after the net they serve,
# whose name may hold an escaped '/', so the full name is matched; the
# scripts' own buffers have names of their own as the last part.
proc scs::is_sized_clock_buffer {inst} {
  set name [$inst getName]
  if {![regexp {^clkbuf_} $name] &&
      ![regexp {^(clock_fanout|clock_gate_buffer)} [lindex [split $name /] end]]} {
    return 0
  }
  return [expr {[lsearch -exact $::scs::clock_sizes [[$inst getMaster] getName]] >= 0}]
}

# Worst slew at the input pins that a cell's output drives, both edges,
# every corner
proc scs::load_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

# Number of sized buffers above a buffer, up to the tree root
proc scs::clock_depth {inst} {
  set depth 0
  while {1} {
    set driver NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $depth
    }
    set inst [$driver getInst]
    if {[scs::is_sized_clock_buffer $inst]} {
      incr depth
    } elseif {[$inst findITerm A] eq "NULL"} {
      return $depth
    }
  }
}

# Deepest buffers first, each at the smallest size whose loads see the aim
# while the buffers above it are still 16x; then rounds that raise by one
# size every buffer whose loads see more, now that the buffers above it are
# smaller too.
proc scs::resize_clock_tree {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set levels [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {[scs::is_sized_clock_buffer $inst]} {
      dict lappend levels [scs::clock_depth $inst] [$inst getName]
      incr count
    }
  }
  foreach depth [lsort -integer -decreasing [dict keys $levels]] {
    foreach name [lsort [dict get $levels $depth]] {
      set inst [$block findInst $name]
      foreach size $::scs::clock_sizes {
        $inst swapMaster [$db findMaster $size]
        if {[scs::load_slew $inst] <= $::scs::clock_slew_aim} break
      }
    }
  }
  set names [lsort [concat {*}[dict values $levels]]]
  set largest [lindex $::scs::clock_sizes end]
  for {set round 1} {$round <= 8} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set raised 0
    foreach name $names {
      set inst   [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {$master eq $largest || [scs::load_slew $inst] <= $::scs::clock_slew_aim} continue
      set next [lindex $::scs::clock_sizes [expr {[lsearch -exact $::scs::clock_sizes $master] + 1}]]
      $inst swapMaster [$db findMaster $next]
      incr raised
    }
    puts "clock_resize: round $round, $raised of $count buffers one size up"
    if {!$raised} break
  }
  if {$raised} {
    error "clock_resize: buffers still raised after 8 rounds"
  }
  set sizes [dict create]
  set over 0
  foreach name $names {
    set inst [$block findInst $name]
    dict incr sizes [[$inst getMaster] getName]
    if {[scs::load_slew $inst] > $::scs::clock_slew_aim} {
      incr over
    }
  }
  puts "clock_resize: $count buffers in [dict size $levels] levels: [lsort -stride 2 $sizes];\
    $over of them 16x and above the aim of $::scs::clock_slew_aim ns"
}

scs::resize_clock_tree
