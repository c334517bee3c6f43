# ==============================================================================
# final_clock.tcl  clock arrivals and SRAM input hold at one corner
# ==============================================================================

source $::env(PLATFORM_TCL)

set corner $::env(FINAL_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB_PATH)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SCS_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set lines    [list]
set notes    [list]
set failures [list]

proc fail {text} {
  lappend ::failures $text
  lappend ::lines "FAIL  $text"
}

set spef_key FINAL_SPEF_[string toupper $corner]
if {[info exists ::env($spef_key)] && $::env($spef_key) ne ""} {
  read_spef $::env($spef_key)
  set parasitics "extracted, [file tail $::env($spef_key)]"

  # A net that the SPEF does not name is timed as an ideal wire, which a SPEF
  # of an older database would hide. Ports, bond pads and outputs with no
  # load, such as the dummy clock loads and unused read data, are expected
  # among them.
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set block [ord::get_db_block]
  set bare  [list]
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      lappend bare $inst_name/$pin_name
      continue
    }
    set driver [$inst findITerm $pin_name]
    set net    [$driver getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal] &&
          ![string match COVER* [[[$iterm getInst] getMaster] getType]]} {
        lappend bare [$net getName]
        break
      }
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] loaded nets have no parasitics in the SPEF, such as [lindex $bare 0]"
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Each SRAM clock tap is aimed from the macro's own paths (clock_finish.tcl),
# so the lead over its registers is reported, not held to the plan's 0.5 ns.
# A tap must still come ahead of its registers, which the macros' input hold
# needs, and leave none of its read, write or hold paths failing.
# The minimum can be raised from the command line, never lowered.
set lead_minimum 0.0
if {[info exists ::env(FINAL_LEAD_MINIMUM)]} {
  set lead_minimum [expr {max($lead_minimum, $::env(FINAL_LEAD_MINIMUM))}]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc scs::ends {args} {
  return [find_timing_paths {*}$args -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1]
}

# Late clock arrival at each register or macro, less the time of its clock
# edge, as the hold checks at its inputs take it: {cell {clock arrival} ...}
proc scs::arrivals {pins} {
  set arrivals [dict create]
  if {![llength $pins]} {
    return $arrivals
  }
  foreach end [scs::ends -to $pins] {
    set cell [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    dict set arrivals $cell [list [get_name [$end target_clk]] \
      [sta::time_sta_ui [$end target_clk_delay]]]
  }
  return $arrivals
}

# Registers are kept as objects and merged by name, because their names hold
# brackets that a name pattern would read as a character class
proc scs::unique {cells} {
  set found [dict create]
  foreach cell $cells {
    dict set found [get_full_name $cell] $cell
  }
  return [dict values $found]
}

proc scs::data_inputs {cells} {
  set pins [list]
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A register that no hold check reaches, such as the first stage of a
# synchronizer, has no arrival. Where every register of a group must have one,
# that is a failure, and elsewhere it is noted.
proc scs::register_arrivals {name cells {required 1}} {
  set arrivals [scs::arrivals [scs::data_inputs $cells]]
  set missing [expr {[llength $cells] - [dict size $arrivals]}]
  set text "$name: $missing of [llength $cells] registers have no hold check, so no arrival"
  if {$missing && $required} {
    fail $text
  } elseif {$missing} {
    lappend ::notes $text
  }
  return $arrivals
}

# One table row per clock: registers, min, mean and max arrival, skew
proc scs::spread {name cells {required 1}} {
  set by_clock [dict create]
  dict for {cell entry} [scs::register_arrivals $name $cells $required] {
    dict lappend by_clock [lindex $entry 0] [lindex $entry 1]
  }
  if {![dict size $by_clock]} {
    fail "$name: no registers found"
  }
  dict for {clock values} $by_clock {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend ::lines [format "  %-16s %-9s %6d  %6.3f %6.3f %6.3f %6.3f" $name $clock \
      [llength $values] [lindex $values 0] $mean [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}

proc scs::cells_of {ends side} {
  set cells [list]
  foreach end $ends {
    set pin [get_property $end $side]
    if {![get_property $pin is_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return [scs::unique $cells]
}

lappend lines "Clock arrival, func mode, $corner corner, parasitics $parasitics" \
  "late arrival after the clock edge, with OCV derates (ns)" \
  [format "  %-16s %-9s %6s  %6s %6s %6s %6s" registers clock count min mean max skew]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

scs::spread "link inputs" \
  [scs::cells_of [scs::ends -from [get_ports {lnk_d[*] lnk_valid lnk_frame}]] endpoint]

# The result budget counts from res_clk at its pin. The path ends are read
# before the next search, which frees them.
set result_ends  [scs::ends -to [get_ports {res_d[*] res_valid}]]
set result_cells [scs::cells_of $result_ends startpoint]
set forwarded    [lsort -unique [lmap end $result_ends { sta::time_sta_ui [$end target_clk_delay] }]]
scs::spread "result outputs" $result_cells
if {[llength $forwarded] != 1} {
  fail "res_clk: [llength $forwarded] arrivals at its pin from the result paths"
} else {
  lappend lines [format "  %-16s %-9s %6d  %6.3f %6.3f %6.3f %6.3f" "res_clk pin" res_clk 1 \
    $forwarded $forwarded $forwarded 0.0]
}

scs::spread "spi port" [scs::unique [concat \
  [scs::cells_of [scs::ends -from [get_ports {spi_mosi spi_cs_n}]] endpoint] \
  [scs::cells_of [scs::ends -to [get_ports spi_miso]] startpoint]]]

scs::spread "every register" [all_registers -edge_triggered -cells] 0
lappend lines "  The specification sets no limit on these figures. The sign-off clocks check" \
  "  judges the spread of the port registers."

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each macro clock pin is set against the registers that drive its data and
# mask inputs and those that capture its read data, which stand in the channel
# at its pins. Address and control registers stand in the sequencer, far from
# the macro, so their inputs give only the arrival at the clock pin. The BIST
# pins take no part.
set units {u_fifo u_hist0 u_hist1 u_hist2 u_hist3 u_hist4 u_rec u_acc0 u_acc1 u_acc2 u_acc3 u_acc4}
set macros [dict create]
foreach unit $units {
  dict set macros $unit [get_cells [[scs::macro $unit] getName]]
}

lappend lines "" "SRAM clock pins against the registers at their data pins (ns)" \
  "lead over the registers and worst slack of the port's paths, func mode, $corner corner" \
  [format "  %-8s %-6s %-8s %5s  %6s %6s %6s  %6s %6s  %6s %6s %6s %6s" macro pin clock regs \
    min mean max pin lead read write hold "rd hd"]
dict for {unit macro} $macros {
  set inputs [list]
  foreach pin [scs::data_inputs $macro] {
    if {![string match *BIST* [get_name $pin]]} {
      lappend inputs $pin
    }
  }

  # Arrival at the clock pin of each port, and the registers that drive its
  # data and mask inputs
  set arrivals [dict create]
  set clocks   [dict create]
  set around   [dict create]
  foreach end [scs::ends -to $inputs] {
    set clock_pin [get_name [[$end target_clk_path] pin]]
    dict set arrivals $clock_pin [sta::time_sta_ui [$end target_clk_delay]]
    dict set clocks $clock_pin [get_name [$end target_clk]]
    set start [get_property $end startpoint]
    if {[regexp {^[AB]_(DIN|BM)} [get_name [get_property $end endpoint]]] &&
        ![get_property $start is_port]} {
      dict lappend around $clock_pin [get_cells -of_objects $start]
    }
  }

  # Read data leaves port A or B on the clock pin of that port
  foreach end [scs::ends -from $macro] {
    set clock_pin "[string index [get_name [get_property $end startpoint]] 0]_CLK"
    dict lappend around $clock_pin [get_cells -of_objects [get_property $end endpoint]]
  }

  foreach pin [get_pins -of_objects $macro -filter is_register_clock] {
    set name [get_name $pin]
    if {![string match *BIST* $name] && [llength [get_property $pin clocks]] &&
        ![dict exists $arrivals $name]} {
      fail "$unit $name: no timed input on its port, so no arrival"
    }
  }

  dict for {clock_pin arrival} $arrivals {
    if {![dict exists $around $clock_pin]} {
      fail "$unit $clock_pin: no registers at its data pins"
      continue
    }
    set values [list]
    dict for {cell entry} [scs::register_arrivals "$unit $clock_pin" \
        [scs::unique [dict get $around $clock_pin]]] {
      lappend values [lindex $entry 1]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set lead [expr {$mean - $arrival}]

    # Worst slack of the port's read, write, input hold and read hold paths
    set port    [string index $clock_pin 0]
    set clock   [get_pins "[get_full_name $macro]/$clock_pin"]
    set entries [list]
    foreach pin [scs::data_inputs $macro] {
      if {[string match "${port}_*" [get_property $pin lib_pin_name]] &&
          ![string match *BIST* [get_name $pin]]} {
        lappend entries $pin
      }
    }
    if {![llength $entries]} {
      fail "$unit $clock_pin: no data inputs on its port"
      continue
    }
    set slacks [list]
    foreach {kind delay} {from max to max to min from min} {
      set target [expr {$kind eq "from" ? $clock : $entries}]
      set worst {}
      foreach path [find_timing_paths -$kind $target -path_delay $delay -group_path_count 1] {
        set worst [get_property $path slack]
      }
      lappend slacks $worst
    }
    lappend lines [format "  %-8s %-6s %-8s %5d  %6.3f %6.3f %6.3f  %6.3f %6.3f  %6s %6s %6s %6s" \
      $unit $clock_pin [dict get $clocks $clock_pin] [llength $values] [lindex $values 0] $mean \
      [lindex $values end] $arrival $lead {*}[lmap slack $slacks {
        expr {$slack eq {} ? "-" : [format %.3f $slack]}}]]
    if {$lead < $lead_minimum} {
      fail [format "%s %s leads its registers by %.3f ns, less than %.3f" $unit $clock_pin \
        $lead $lead_minimum]
    }
    foreach slack $slacks kind {read write hold "read hold"} {
      if {$slack ne {} && $slack < 0} {
        fail [format "%s %s: %s slack %.3f ns" $unit $clock_pin $kind $slack]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# SRAM input hold
# ------------------------------------------------------------------------------

lappend lines "" "Hold at the SRAM inputs, func mode, $corner corner (ns)" \
  [format "  %-8s %6s %6s %8s %6s  %s" macro inputs timed worst "< 0" "worst pin"]
set total_timed   0
set total_failing 0
set total_worst   {}
dict for {unit macro} $macros {
  set inputs  [scs::data_inputs $macro]
  set worst   {}
  set timed   0
  set failing 0
  foreach end [scs::ends -to $inputs] {
    set slack [sta::time_sta_ui [$end slack]]
    incr timed
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
      set worst_pin [get_name [get_property $end endpoint]]
    }
  }
  if {$worst eq {}} {
    fail "$unit: no hold check at any input"
    continue
  }
  lappend lines [format "  %-8s %6d %6d %8.3f %6d  %s" $unit [llength $inputs] $timed $worst \
    $failing $worst_pin]
  incr total_timed $timed
  incr total_failing $failing
  if {$total_worst eq {} || $worst < $total_worst} {
    set total_worst $worst
  }
}
lappend lines [format "  %-8s %6s %6d %8.3f %6d" all "" $total_timed $total_worst $total_failing] \
  "  Reported only. The sign-off slack check judges hold at every pin."
foreach text $notes {
  lappend lines "note  $text"
}

# ------------------------------------------------------------------------------
# Part of the report
# ------------------------------------------------------------------------------

set part [open $::env(FINAL_PART) w]
puts $part [join $lines \n]
close $part
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
