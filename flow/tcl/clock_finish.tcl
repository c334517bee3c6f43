# ==============================================================================
# clock_finish.tcl  tree repair, balance, SRAM taps, timing repair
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

# Cells between a register clock net and its tree root, nearest first,
# ending at the first clock gate
proc scs::branch_cells {net} {
  set cells [list]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $cells
    }
    set master [[[$driver getInst] getMaster] getName]
    lappend cells $master
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return $cells
    }
  }
}

# ------------------------------------------------------------------------------
# Clock pads
# ------------------------------------------------------------------------------

# The input pad drives the wire to the tree roots with about 0.9 ns of slew.
# A 16x buffer beside each clock pad takes that wire instead.
foreach port {clk lnk_clk} {
  set pad    [scs::pad $port]
  set net    [[$pad findITerm p2c] getNet]
  set loads  [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [[$pad findITerm p2c] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list [scs::um $x] [scs::um $y]] \
    -buffer_name ${port}_pad_buffer -net_name ${port}_pad
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The kit's clock gate is a 1x cell, so each gate drives one buffer placed
# beside it, and the wire to its branch is driven from the tree side. Left to
# the tree builder, a gate of the history rows drove 21 registers directly,
# with 349 ps of slew at the typical corner.
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set loads  [list]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[$first getInst] getMaster] getName]]} {
    set branch [$first getInst]
  } else {
    set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set branch [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name clock_gate_buffer -net_name clock_gate_out]]
  }
  $gate setLocation {*}[$branch getLocation]
}
detailed_placement

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# The tree builder leaves some roots driving up to 16 buffers, above the
# Liberty fanout limit of 8. Every load of such a net gets one more buffer,
# in groups of up to 8 by location, so that the whole net shifts by the same
# delay.
proc scs::split_count {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  set low  [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  return [concat [scs::split_count $low $limit] [scs::split_count $high $limit]]
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} continue
  foreach group [scs::split_count $loads 8] {
    set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clock_fanout \
      -net_name clock_fanout
    incr split
  }
}
puts "clock_finish: $split buffers to keep clock fanout within 8"
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_resize.tcl]
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

# ------------------------------------------------------------------------------
# Link capture tree
# ------------------------------------------------------------------------------

# The link tree and the SRAM taps are built in the functional view, with
# test_mode at 0 and the clk inputs of the test muxes cut, so that clk
# through those muxes does not hide the arrival of lnk_clk. The view is
# undone ahead of timing repair, which must see the shift paths too.
set clock_muxes [get_cells {u_core/u_link_clock_mux/u_cell u_core/u_spi_clock_mux/u_cell}]
set_case_analysis 0 [get_ports test_mode]
set_disable_timing -from A1 -to X $clock_muxes

proc scs::port_registers {args} {
  set cells [dict create]
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 10000 \
      -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[string first / [get_full_name $pin]] < 0} continue
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
        set inst [sta::sta_to_db_inst $cell]
        dict set cells [$inst getName] $inst
      }
    }
  }
  # In the order of their names: an order of handles would follow the
  # addresses that the session gave them, and the tree built from the list
  # would change from run to run.
  return [lmap name [lsort [dict keys $cells]] {dict get $cells $name}]
}

# Removes tree cells left without loads, from a net upwards
proc scs::prune {net} {
  while {$net ne "NULL"} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} return
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scs::new_clock_cell {master name input location} {
  set block [ord::get_db_block]
  set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] connect $net
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $net
}

# The capture registers of the link inputs take both edges of lnk_clk. The
# tree builder reached them through several leaves and a separate inverter
# for each falling-edge register. They are taken off that tree and clocked
# from one buffer at their centre, the rising-edge registers through one
# more buffer and the falling-edge ones through inverters of the same size.
# The groups are formed with the procedures of clock_prepare.tcl, which runs
# in the same session.
set link_mux    [$block findInst u_core/u_link_clock_mux/u_cell]
set link_source [[$link_mux findITerm X] getNet]
set rising  [list]
set falling [list]
foreach register [scs::port_registers -from [get_ports {lnk_d[*] lnk_valid lnk_frame}]] {
  set clock [$register findITerm CLK]
  set driver NULL
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
    lappend falling $clock
  } else {
    lappend rising $clock
  }
}
if {![llength $rising] || ![llength $falling]} {
  error "link capture registers: [llength $rising] rising-edge and [llength $falling] falling-edge found"
}

set centre [scs::site_of [concat $rising $falling]]
set link_clock [scs::new_clock_cell sg13g2_buf_8 link_capture_clk $link_source $centre]
set old_nets [list]
set part 0
foreach {kind master clocks} [list rise sg13g2_buf_4 $rising fall sg13g2_inv_4 $falling] {
  foreach group [scs::split_sinks $clocks [scs::dbu 60.0]] {
    while {[llength $group]} {
      set some  [lrange $group 0 7]
      set group [lrange $group 8 end]
      set net [scs::new_clock_cell $master link_capture_${kind}_[incr part] $link_clock \
        [scs::site_of $some]]
      foreach clock $some {
        lappend old_nets [[$clock getNet] getName]
        $clock disconnect
        $clock connect $net
      }
    }
  }
}
# By name, in the order of the names, so that nets are removed in the same
# order in every run; a net that an earlier prune removed is passed over.
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    scs::prune $net
  }
}
detailed_placement
estimate_parasitics -placement

# The falling edge comes through the pad and the mux later than the rising
# one, so the edge that arrives first gets delay cells ahead of its branch
proc scs::mean_latency {clocks offset} {
  set total 0.0
  foreach clock $clocks {
    set total [expr {$total + [scs::latency "[[$clock getInst] getName]/CLK"] - $offset}]
  }
  return [expr {$total / [llength $clocks]}]
}

set half  [expr {[get_property [get_clocks lnk_clk] period] / 2.0}]
set start [expr {[scs::mean_latency $falling $half] - [scs::mean_latency $rising 0.0]}]
set early $start
for {set round 0} {$round < 3 && abs($early) > 0.06} {incr round} {
  set kind [expr {$early > 0 ? "rise" : "fall"}]
  foreach cell [scs::delay_chain [expr {max(abs($early), 0.16)}]] {
    foreach inst [$block getInsts] {
      if {[string match link_capture_${kind}_* [$inst getName]]} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/A"] \
          -buffer_name link_capture_delay -net_name link_capture_delay
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set early [expr {[scs::mean_latency $falling $half] - [scs::mean_latency $rising 0.0]}]
}
puts [format "clock_finish: link capture tree for %d rising-edge and %d falling-edge registers,\
  edges %.3f ns apart before the delay cells, %.3f after" [llength $rising] [llength $falling] \
  $start $early]

# Flops of each tree root, with their clock pins
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  dict lappend flops [[scs::tree_root [$clock getNet]] getName] $clock
}

# ------------------------------------------------------------------------------
# SRAM clock trunk
# ------------------------------------------------------------------------------

# Each SRAM clock pin is driven by a buffer of its own just outside the halo,
# on the channel side of its pins. These buffers hang on a trunk of their
# own, fed from the top of their clock domain, so that they load no net of
# the register tree. A tap starts at the earliest arrival that the trunk
# gives, and delay cells ahead of its buffer then place it where its own
# paths ask. The tap buffer itself always drives the macro pins, whose load
# would stretch a delay cell far beyond its nominal delay.
#
# The trunk is a chain of 16x buffers up the middle of the core, the spine
# between the macro columns, with one buffer at the height of each channel
# that holds taps. Beside each such buffer, one 16x feed buffer for each tap
# of that channel drives the wire across the channel to its tap alone. Each
# wire of the trunk then runs through open rows and is a few hundred um
# long, so that the taps' arrivals are made of cell delays, which scale from
# the slow corner to the fast one as the register tree's do, and which the
# placement estimates of this stage read as the routed layout has them. Long
# shared wires around the macros, whose delay shrinks far less at the fast
# corner, made taps that this stage saw well ahead lag their registers at
# the fast corner on the routed layout (run record "SRAM clock trunk").
proc scs::top_net {name} {
  set net [[ord::get_db_block] findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *_pad_buffer* [$inst getName]]} {
      return [scs::output_net $inst]
    }
  }
  return $net
}

set groups [dict create]
foreach entry $::scs::sram_clock_pins {
  lassign $entry name pin net
  dict lappend groups [list $name $net] $pin
}

set tap_buffer   [[ord::get_db] findMaster sg13g2_buf_8]
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set core_middle  [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set taps   [list]
set trunks [dict create]
dict for {key pins} $groups {
  lassign $key name net_name
  set inst  [$block findInst $name]
  set point [scs::pin_point [$inst findITerm [lindex $pins 0]]]
  set box   [$inst getBBox]
  set side  [expr {[lindex $point 1] < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
  set edge  [expr {$side < 0 ? [$box yMin] : [$box yMax]}]
  set location [list [lindex $point 0] [expr {$edge + $side * [scs::dbu 14.0]}]]
  dict lappend trunks $net_name [list $name $net_name $pins $location]
}

proc scs::new_trunk_buffer {master name input location} {
  set block [ord::get_db_block]
  set cell  [odb::dbInst_create $block $master $name]
  set net   [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $net
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $net
}

proc scs::new_tap {master member input} {
  set block [ord::get_db_block]
  lassign $member name net_name pins location
  set suffix [lindex [split $net_name /] end]
  set cell [odb::dbInst_create $block $master "${name}_${suffix}_tap"]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_${suffix}_tap"]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $net
  foreach pin $pins {
    [[$block findInst $name] findITerm $pin] connect $net
  }
  return [list $name $net_name [lindex $pins 0] $pins $cell]
}

# Taps whose heights lie within 100 um of the first of them share a trunk
# buffer. The chains run north and south from the height of the cell that
# drives the domain's top net.
set level_span [scs::dbu 100.0]
dict for {net_name members} $trunks {
  set source [scs::top_net $net_name]
  if {[llength $members] == 1} {
    lappend taps [scs::new_tap $tap_buffer [lindex $members 0] $source]
    continue
  }
  set origin {}
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set origin [[$iterm getInst] getLocation]
    }
  }
  if {$origin eq {}} {
    error "clock_finish: no cell drives $net_name, the top of an SRAM trunk"
  }
  set label  [string map {/ _} $net_name]
  set node_index 0
  foreach direction {1 -1} {
    set chain [list]
    foreach member $members {
      set distance [expr {$direction * ([lindex $member 3 1] - [lindex $origin 1])}]
      if {$distance > 0 || ($direction > 0 && $distance == 0)} {
        lappend chain [list $distance $member]
      }
    }
    set levels [list]
    set level  [list]
    set first  {}
    foreach entry [lsort -integer -index 0 $chain] {
      lassign $entry distance member
      if {$first ne {} && $distance - $first > $level_span} {
        lappend levels $level
        set level [list]
        set first {}
      }
      if {$first eq {}} {
        set first $distance
      }
      lappend level $member
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set input $source
    foreach level $levels {
      set ys [lmap member $level {lindex $member 3 1}]
      set point [list $core_middle [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      set node_name "sram_trunk_[expr {$direction > 0 ? "n" : "s"}][incr node_index]_$label"
      set input [scs::new_trunk_buffer $trunk_buffer $node_name $input $point]
      foreach member $level {
        lassign $member name member_net
        set feed [scs::new_trunk_buffer $trunk_buffer \
          "sram_trunk_feed_[string map {/ _ . _} $name]_[lindex [split $member_net /] end]" $input $point]
        lappend taps [scs::new_tap $tap_buffer $member $feed]
      }
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM taps aimed from their own paths
# ------------------------------------------------------------------------------

# A later macro clock gives the setup of its inputs and the hold of its
# capture registers what it takes from its read path (clock to A_DOUT to the
# capture register) and from the hold of its inputs. Each tap gets delay
# cells until the smaller slack of either side comes out the same, in two
# rounds, as a cell may fall short of its estimate. A tap stays at least 0.2
# ns ahead of the registers on its paths: before setup repair a long data
# path into a macro could otherwise pull its clock after them, and the
# input hold with it.
proc scs::worst_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc scs::clock_pin_of {pin} {
  return [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
}

# Read and write setup and hold slack of one macro port, and the mean clock
# arrival at the registers on those paths. Each search is read out before
# the next one, which frees its paths.
proc scs::path_slack {args} {
  return [scs::worst_slack [find_timing_paths {*}$args -group_path_count 1]]
}

proc scs::path_registers {side args} {
  set pins [list]
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 400 \
      -endpoint_path_count 1] {
    lappend pins [get_property $path $side]
  }
  set arrivals [list]
  foreach pin $pins {
    set clock [scs::clock_pin_of $pin]
    if {$clock ne ""} {
      lappend arrivals [scs::latency $clock]
    }
  }
  return $arrivals
}

proc scs::macro_paths {name pins} {
  set prefix "[lindex [split [lindex $pins 0] _] 0]_"
  set clocks [lmap pin $pins {get_pins $name/$pin}]
  set inputs [list]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {[string match ${prefix}* $port] && ![regexp {CLK|DLY} $port]} {
      lappend inputs $pin
    }
  }
  set read      [scs::path_slack -from $clocks -path_delay max]
  set read_hold [scs::path_slack -from $clocks -path_delay min]
  set write     [scs::path_slack -to $inputs -path_delay max]
  set hold      [scs::path_slack -to $inputs -path_delay min]
  set arrivals  [concat [scs::path_registers endpoint -from $clocks] \
                        [scs::path_registers startpoint -to $inputs]]
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
  return [list $read $write $hold $read_hold $mean]
}

set delayed 0
foreach round {1 2} {
  foreach entry $taps {
    lassign $entry name net_name pin pins cell
    lassign [scs::macro_paths $name $pins] read write hold read_hold registers
    set later [expr {(min($read, $hold) - min($write, $read_hold)) / 2.0}]
    set later [expr {min($later, $registers - 0.2 - [scs::latency $name/$pin])}]
    foreach delay [scs::delay_chain $later] {
      insert_buffer -buffer_cell $delay -load_pins [get_pins "[$cell getName]/A"] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
      incr delayed
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock_finish: [llength $taps] SRAM clock taps on [dict size $trunks] trunks,\
  $delayed delay cells"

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
set core [[[scs::pad clk] findITerm p2c] getNet]
foreach {kind wanted} {"  ungated" 0 "  gated" 1} {
  set pins [list]
  foreach clock [dict get $flops [$core getName]] {
    set gated [string match sg13g2_*lgcp* [lindex [scs::branch_cells [$clock getNet]] end]]
    if {$gated == $wanted} {
      lappend pins "[[$clock getInst] getName]/CLK"
    }
  }
  puts $report [format "%-34s %s" $kind [scs::spread $pins]]
}

puts $report "\nRegisters on port paths"
foreach {interface ports} {
  link   {-from {lnk_d[*] lnk_valid lnk_frame}}
  result {-to {res_d[*] res_valid}}
  spi    {-from {spi_mosi} -to {spi_miso}}
} {
  set cells [list]
  foreach {direction names} $ports {
    lappend cells {*}[scs::port_registers $direction [get_ports $names]]
  }
  set pins [lsort -unique [lmap cell $cells {string cat [$cell getName] /CLK}]]
  puts $report [format "%-34s %s" $interface [scs::spread $pins]]
}

# Cells of the clock trees by the names that the tree builder and this
# script give them
set cells [dict create]
set area  0.0
foreach inst [$block getInsts] {
  set name [lindex [split [$inst getName] /] end]
  if {![regexp {^(clkbuf|clkload|clock_|link_capture|sram_)|_pad_buffer|_tap$} $name] &&
      ![regexp {^(clkbuf|clkload)} [$inst getName]]} continue
  set master [$inst getMaster]
  dict incr cells [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $report [format "\nClock tree cells: %d, %.0f um2" [tcl::mathop::+ {*}[dict values $cells]] $area]
dict for {master count} [lsort -stride 2 $cells] {
  puts $report [format "  %-24s %5d" $master $count]
}

# Power of the clock tree cells and clock gates at the slow corner, on the
# estimated parasitics, with the clocks of the SDC as activity: the driving
# cell carries its net's switching power, register and SRAM clock pins
# included, so the sum follows the tree's sizes. Sign-off's figure comes
# from the simulated workload at the typical corner.
set scene [sta::find_scene slow]
set parts [dict create]
foreach inst [$block getInsts] {
  set name   [lindex [split [$inst getName] /] end]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    set kind "clock gates"
  } elseif {[regexp {^(clkbuf|clkload|clock_|link_capture|sram_)|_pad_buffer|_tap$} $name] ||
            [regexp {^(clkbuf|clkload)} [$inst getName]]} {
    set kind [expr {[regexp {^(clock|sram_clock|link_capture)_delay} $name] ? "delay cells" : "buffers and inverters"}]
  } else {
    continue
  }
  lassign [sta::instance_power [get_cells [$inst getName]] $scene] internal switching leakage
  dict set parts $kind [lmap a [expr {[dict exists $parts $kind] ? [dict get $parts $kind] : {0 0 0}}] \
    b [list $internal $switching $leakage] {expr {$a + $b}}]
}
puts $report "\nClock tree power, slow corner, estimated parasitics (mW): internal, switching, leakage"
dict for {kind values} [lsort -stride 2 $parts] {
  puts $report [format "  %-24s %8.3f %8.3f %8.5f" $kind {*}[lmap v $values {expr {$v * 1e3}}]]
}

puts $report "\nSRAM clock taps (ns): lead over the registers of the macro's own paths, worst slack"
puts $report [format "%-44s %-5s %8s %8s %6s %6s %6s %6s %6s  %s" macro pin registers pin lead \
  read write hold "rd hold" tap]
foreach entry $taps {
  lassign $entry name net_name pin pins cell
  lassign [scs::macro_paths $name $pins] read write hold read_hold registers
  set arrival [scs::latency $name/$pin]
  set slacks [lmap slack [list $read $write $hold $read_hold] {
    if {$slack > 1e8} {string cat -} else {format %.3f $slack}}]
  puts $report [format "%-44s %-5s %8.3f %8.3f %6.3f %6s %6s %6s %6s  %s" $name \
    [lindex [split $pin _] 0] $registers $arrival [expr {$registers - $arrival}] {*}$slacks \
    [[[$cell findITerm A] getNet] getName]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_clock.rpt]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

unset_case_analysis [get_ports test_mode]
unset_disable_timing -from A1 -to X $clock_muxes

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
