# ==============================================================================
# clock_survey.tcl  clock network and hold-fixing cells of one database
# ==============================================================================

# One session, one corner (SURVEY_CORNER: typ, slow or fast), in func mode
# as sign-off times it. Parasitics come from SURVEY_SPEF where it is given,
# else from the placement estimates of rc.tcl. Writes, in SURVEY_OUT:
#   clock_cells.tsv   every cell of the clock network: role, level below
#                     its pad, fanout, pin and wire load, output slew
#   hold_cells.tsv    every cell that fixes hold (hold repair hold*, port
#                     hold cells port_hold*) with the endpoint group it serves
#   clock_survey.rpt  clock slew at the sinks against the bar of 0.150 ns,
#                     insertion delay and skew by branch, counts
# It stops with an error where a count or a load can't be read, so that a
# missing figure never reads as zero.

source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] pin_group.tcl]

set corner $::env(SURVEY_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SURVEY_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set ::env(FINAL_CORNER) $corner
read_sdc $::env(SCS_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SURVEY_SPEF)] && $::env(SURVEY_SPEF) ne ""} {
  read_spef $::env(SURVEY_SPEF)
  set parasitics "extracted, [file tail $::env(SURVEY_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement (rc.tcl)"
}

set block [ord::get_db_block]
set out   $::env(SURVEY_OUT)
file mkdir $out

# ------------------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------------------

proc scs::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc scs::pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Role of a clock network cell, from the names that the tree builder and the
# flow's scripts give
proc scs::clock_role {inst} {
  set full   [$inst getName]
  set name   [lindex [split $full /] end]
  set master [[$inst getMaster] getName]
  if {[$inst isPad] || [string match sg13g2_IOPad* $master]} { return "clock pad" }
  if {[string match sg13g2_*lgcp* $master]} { return "clock gate" }
  if {[string match sg13g2_mux* $master]}   { return "clock mux" }
  if {[string match sg13g2_antenna* $master]} { return "antenna diode" }
  if {[regexp {^clkload} $full]}            { return "dummy load" }
  if {[regexp {^clkbuf_} $full]}            { return "tree buffer" }
  if {[regexp {^clock_delay} $name]}        { return "balance delay" }
  if {[regexp {^sram_clock_delay} $name]}   { return "SRAM tap delay" }
  if {[regexp {^link_capture_delay} $name]} { return "link edge delay" }
  if {[regexp {^link_capture} $name]}       { return "link capture tree" }
  if {[regexp {^clock_fanout} $name]}       { return "fanout buffer" }
  if {[regexp {^clock_gate_buffer} $name]}  { return "gate buffer" }
  if {[regexp {^clock_mux_drive} $name]}    { return "mux drive buffer" }
  if {[regexp {_pad_buffer} $name]}         { return "pad buffer" }
  if {[regexp {^sram_trunk} $name]}         { return "SRAM trunk" }
  if {[regexp {_tap$} $name]}               { return "SRAM tap" }
  return "other"
}

# Pin and wire capacitance of a net at this corner, in fF, from report_net
proc scs::net_load {net_name} {
  # The body runs at the global level, so the name goes in as a word
  set result [sta::with_output_to_variable text [list report_net -digits 6 $net_name]]
  # One value, or the least and most of the edges and corners as a range;
  # the most is taken
  set number {[0-9]+\.?[0-9]*(?:[eE][+-]?[0-9]+)?}
  if {![regexp "Pin capacitance:\\s+($number)(?:-($number))?" $text -> low pin] ||
      ![regexp "Wire capacitance:\\s+($number)(?:-($number))?" $text -> wlow wire]} {
    error "clock_survey: no capacitance in report_net of $net_name: $result $text"
  }
  if {$pin eq ""} {
    set pin $low
  }
  if {$wire eq ""} {
    set wire $wlow
  }
  # The part of the pin capacitance on register and SRAM clock pins, from
  # the load lines: name, direction, cell, capacitance (or a range), place
  set sinks 0.0
  set loads 0
  foreach line [split $text \n] {
    if {![regexp "^\\s+(\\S+) input \\((\\S+)\\) ($number)(?:-($number))?" $line -> - master a b]} {
      continue
    }
    incr loads
    if {[regexp {^(RM_IHPSG13|sg13g2_s?df|sg13g2_dl)} $master]} {
      set sinks [expr {$sinks + ($b eq "" ? $a : $b)}]
    }
  }
  if {!$loads && [regexp {Number of loads:\s+([1-9][0-9]*)} $text]} {
    error "clock_survey: no load line read in report_net of $net_name: $text"
  }
  return [list [expr {$pin * 1e3}] [expr {$wire * 1e3}] [expr {$sinks * 1e3}]]
}

proc scs::pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# A register, latch or macro ends the clock network; the clock gates, whose
# cell holds a latch, are part of it
proc scs::is_sink {inst} {
  set master [$inst getMaster]
  if {[string match sg13g2_*lgcp* [$master getName]]} {
    return 0
  }
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# Driver of a net, or NULL
proc scs::driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# From the given nets downwards, through every cell that is not a register
# or a macro, each cell one level below its driver (::level); the register
# and macro pins reached go to ::sinks. A cell whose output is a data net,
# such as the output pad of the forwarded clock, ends the walk.
proc scs::walk_clock {queue} {
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set depth [expr {[dict get $::level [[scs::driver_inst $net] getName]] + 1}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scs::is_sink $inst]} {
        lappend ::sinks $iterm
        continue
      }
      if {[dict exists $::level [$inst getName]] ||
          [regexp {^sg13g2_IOPad} [[$inst getMaster] getName]]} continue
      dict set ::level [$inst getName] $depth
      set output [scs::output_iterm $inst]
      if {$output ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# From each clock pad's core-side net
set level [dict create]
set sinks [list]
set queue [list]
foreach port {clk lnk_clk} {
  set pad [scs::pad $port]
  dict set level [$pad getName] 0
  lappend queue [[$pad findITerm p2c] getNet]
}
scs::walk_clock $queue

# Clocks that a register divides, such as the serial clock, start at the
# register's output. They are found by the CLOCK nets that the walk above
# did not reach.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [scs::driver_inst $net]
  if {$driver eq "NULL" || [dict exists $level [$driver getName]] || ![scs::is_sink $driver]} continue
  dict set level [$driver getName] 0
  scs::walk_clock [list $net]
  dict set level [$driver getName] divider
}

set tsv [open $out/clock_cells.tsv w]
puts $tsv "# clock_survey.tcl, [file tail $::env(SURVEY_DB)], $corner corner, parasitics $parasitics"
puts $tsv [join {instance master role level fanout pin_ff sink_ff wire_ff slew_ns hpwl_um} \t]
set roles [dict create]
foreach name [lsort [dict keys $level]] {
  set depth [dict get $level $name]
  if {$depth eq "0" || $depth eq "divider"} continue
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  set role   [scs::clock_role $inst]
  set output [scs::output_iterm $inst]
  set fanout 0
  set pin_ff 0.0
  set sink_ff 0.0
  set wire_ff 0.0
  set slew   0.0
  set hpwl   0.0
  if {$output ne "NULL"} {
    set net [$output getNet]
    set xs [list]
    set ys [list]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal]} {
        incr fanout
        set slew [expr {max($slew, [scs::pin_slew [scs::pin_of $iterm]])}]
      }
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) /
                    double([$block getDbUnitsPerMicron])}]
    lassign [scs::net_load [$net getName]] pin_ff wire_ff sink_ff
  }
  dict incr roles $role
  puts $tsv [join [list $name $master $role $depth $fanout [format %.2f $pin_ff] \
    [format %.2f $sink_ff] [format %.2f $wire_ff] [format %.4f $slew] [format %.1f $hpwl]] \t]
}
close $tsv

# ------------------------------------------------------------------------------
# Slew at the sinks
# ------------------------------------------------------------------------------

set lines [list "Clock survey of [file tail $::env(SURVEY_DB)], $corner corner, func mode,\
  parasitics $parasitics"]
lappend lines "" "Clock slew at the sinks (ns), against the bar of 0.150 ns" \
  [format "  %-26s %6s %8s %6s  %s" sinks count worst "> 0.150" "worst pin"]
set classes [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set class [expr {[[$inst getMaster] isBlock] ? "SRAM clock pins" : "register clock pins"}]
  dict lappend classes $class $iterm
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    dict lappend classes "clock gate clock pins" [$inst findITerm CLK]
  }
}
set worst_all 0.0
dict for {class iterms} $classes {
  set worst 0.0
  set over 0
  set where -
  foreach iterm $iterms {
    set slew [scs::pin_slew [scs::pin_of $iterm]]
    if {$slew > 0.150} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set worst_all [expr {max($worst_all, $worst)}]
  lappend lines [format "  %-26s %6d %8.4f %6d  %s" $class [llength $iterms] $worst $over $where]
}
if {![dict exists $classes "register clock pins"]} {
  error "clock_survey: no register clock pins found below the clock pads"
}

# ------------------------------------------------------------------------------
# Insertion delay and skew by branch
# ------------------------------------------------------------------------------

# A register's branch is the clock gate above it (clones with their
# original), or the part of the tree it hangs on. Late arrival after the
# clock edge at each clock pin.
proc scs::branch_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "port"
    }
    set master [[$driver getMaster] getName]
    set name   [$driver getName]
    if {[string match sg13g2_*lgcp* $master]} {
      regsub {_part[0-9]+$} $name {} name
      return "gated: [string map {/u_cell {}} $name]"
    }
    if {[regexp {^link_capture} [lindex [split $name /] end]]} {
      return "link capture"
    }
    if {[[$driver getMaster] isSequential]} {
      return "divided: [lindex [split $name /] end-1]"
    }
    if {[string match sg13g2_IOPad* $master] || [$driver findITerm A] eq "NULL" &&
        ![string match sg13g2_mux* $master]} {
      return "ungated"
    }
    if {[string match sg13g2_mux* $master]} {
      return "ungated"
    }
    set net [[$driver findITerm A] getNet]
  }
}

set branches [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set pin  [scs::pin_of $iterm]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e9} continue
  if {[[$inst getMaster] isBlock]} {
    set key "SRAM [lindex [split [$inst getName] /] 2] [[$iterm getMTerm] getName]"
  } else {
    set key [scs::branch_of $iterm]
    if {$key eq "ungated"} {
      set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
      set key "ungated: [join $clocks {, }]"
    }
  }
  dict lappend branches $key $arrival
}
lappend lines "" "Clock arrival by branch, late, rising edge, with the edge time (ns)" \
  [format "  %-44s %6s %7s %7s %7s %7s" branch pins min mean max skew]
foreach key [lsort [dict keys $branches]] {
  set values [lsort -real [dict get $branches $key]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines [format "  %-44s %6d %7.3f %7.3f %7.3f %7.3f" $key [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

lappend lines "" "Clock network cells by role" [format "  %-24s %6s" role cells]
dict for {role count} [lsort -stride 2 $roles] {
  lappend lines [format "  %-24s %6d" $role $count]
}

# ------------------------------------------------------------------------------
# Cells that fix hold
# ------------------------------------------------------------------------------

# Each hold repair and port hold cell is followed through buffers and delay
# cells to the pins it serves, and takes the group of those pins: SRAM
# inputs, scan inputs of registers (SCD, the shift path), the result port,
# the link capture registers, or other register inputs by unit.
proc scs::is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc scs::group_of_pin {iterm} {
  return [scs::pin_group [$iterm getInst] [[$iterm getMTerm] getName]]
}

proc scs::hold_groups {inst} {
  set groups [dict create]
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set here [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [scs::output_iterm $here]
    if {$output eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[scs::is_buffer $load]} {
        if {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend queue $load
        }
        continue
      }
      dict incr groups [scs::group_of_pin $iterm]
    }
  }
  return [dict keys $groups]
}

set tsv [open $out/hold_cells.tsv w]
puts $tsv "# clock_survey.tcl, [file tail $::env(SURVEY_DB)]"
puts $tsv [join {instance master kind group} \t]
set hold_counts [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [lindex [split [$inst getName] /] end]
  if {[regexp {^hold[0-9]} $name]} {
    set kind "hold repair"
  } elseif {[regexp {^port_hold} $name]} {
    set kind "port hold"
  } else {
    continue
  }
  set groups [scs::hold_groups $inst]
  set group [expr {[llength $groups] == 1 ? [lindex $groups 0] :
                   [llength $groups] ? "several: [join [lsort $groups] {, }]" : "no load"}]
  dict incr hold_counts [list $kind $group]
  puts $tsv [join [list [$inst getName] [[$inst getMaster] getName] $kind $group] \t]
}
close $tsv
lappend lines "" "Cells that fix hold, by the endpoint group they serve" \
  [format "  %-12s %-40s %6s" kind group cells]
foreach key [lsort [dict keys $hold_counts]] {
  lappend lines [format "  %-12s %-40s %6d" {*}$key [dict get $hold_counts $key]]
}

set report [open $out/clock_survey.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
