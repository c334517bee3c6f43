# ==============================================================================
# place_guard.tcl  rejects a placed design that CI must not pass
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set db_file $::env(GUARD_DB)
if {[file pathtype $db_file] ne "absolute"} {
  set db_file $::env(RESULTS_DIR)/$db_file
}
read_db $db_file
source $::env(LAYER_PARASITICS_FILE)

set block    [ord::get_db_block]
set failures [list]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC is read as written, not the flow's rewritten copy, so that a name
# which matches nothing is still seen
sta::redirect_string_begin
set code [catch {read_sdc $::env(SCS_SDC_FILE)} message]
set messages [sta::redirect_string_end]
puts $messages
if {$code} {
  lappend failures "sdc: $message"
}
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "sdc: $line"
  }
}

# A port that forwards a clock (res_clk) is a clock source, not a data
# endpoint, and is set aside. Any line that is not understood fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained [list]
foreach line [split $report \n] {
  if {[string trim $line] eq "" ||
      [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} continue
  if {![regexp {^  (\S+)$} $line -> name]} {
    lappend failures "check_setup line not understood: $line"
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [sta::is_clock_src [sta::get_port_pin $port]]} {
    puts "note: $name forwards a clock and is no data endpoint"
    continue
  }
  lappend unconstrained $name
}
if {[llength $unconstrained]} {
  puts "unconstrained endpoints:\n  [join [lrange $unconstrained 0 49] "\n  "]"
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Locked, unrotated, on the manufacturing grid, inside the core and clear of
# each other
set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  lappend failures "macros: [llength $macros] found, 12 planned"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is rotated ([$inst getOrient])"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the [scs::um $grid] um grid at [scs::um $x] [scs::um $y]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every cell, pad and macro sits on a supply net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 20} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins left off their nets"
}

# Cells are not yet on their rows after global placement, so the grid is
# checked to the pads and macros only
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid -net $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts "place_guard: [llength $failures] failures"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "place_guard: constraints match, every endpoint is constrained,\
  [llength $macros] macros legal, every supply pin connected"
