# ==============================================================================
# clock_prepare.tcl  clock gates cloned, SRAM clock pins off the tree
# ==============================================================================

set block [ord::get_db_block]

# Location of the register nearest the centre of a group, which is on a row
# and never over a macro
proc scs::site_of {iterms} {
  lassign [scs::centre_of $iterms] x y
  set best {}
  set distance 1e12
  foreach iterm $iterms {
    set point [[$iterm getInst] getLocation]
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $point
    }
  }
  return $best
}

proc scs::centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Halves a group of clock pins across its longer side until every group
# spans at most the given width and height
proc scs::split_sinks {iterms span} {
  set xs [list]
  set ys [list]
  foreach iterm $iterms {
    lassign [scs::centre_of [list $iterm]] x y
    lappend xs [list $x $iterm]
    lappend ys [list $y $iterm]
  }
  set xs [lsort -integer -index 0 $xs]
  set ys [lsort -integer -index 0 $ys]
  set width  [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
  set height [expr {[lindex $ys end 0] - [lindex $ys 0 0]}]
  if {($width <= $span && $height <= $span) || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set order [expr {$width > $height ? $xs : $ys}]
  set half  [expr {[llength $order] / 2}]
  set low   [list]
  set high  [list]
  foreach entry [lrange $order 0 [expr {$half - 1}]] {
    lappend low [lindex $entry 1]
  }
  foreach entry [lrange $order $half end] {
    lappend high [lindex $entry 1]
  }
  return [concat [scs::split_sinks $low $span] [scs::split_sinks $high $span]]
}

# ------------------------------------------------------------------------------
# Clock gate clones
# ------------------------------------------------------------------------------

# A gate whose registers spread over more than about 400 um gets a clone for
# each part of them, placed on the register nearest the centre of that part,
# so that the tree reaches every part at the depth of the ungated registers.
# A single gate left the history rows and the first adder stage 0.4 ns apart
# inside their own branches. Every clone takes the enable and test enable
# of its gate.
set span   [scs::dbu 400.0]
set clones 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks  [list]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [scs::split_sinks $sinks $span]
  if {[llength $groups] < 2} continue

  $gate setLocation {*}[scs::site_of [lindex $groups 0]]
  set part 0
  foreach group [lrange $groups 1 end] {
    incr part
    set name  "[$gate getName]_part$part"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_part$part"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[scs::site_of $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
  puts "clock_prepare: [$gate getName] split into [llength $groups] gates"
}
if {$clones} {
  global_connect
  detailed_placement
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would balance the SRAM clock pins with the registers. They
# are taken off their clock nets here, and clock_finish.tcl hangs them back
# on the built tree at the arrival that their own paths ask for.
set ::scs::sram_clock_pins [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} continue
    lappend ::scs::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock_prepare: [llength $::scs::sram_clock_pins] SRAM clock pins held off the tree"
