# ==============================================================================
# spare_check.tcl  spare groups, ties and reach on a database
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(SPARE_DB)

set block    [ord::get_db_block]
set failures [list]
set reach_limit 200.0

proc scs::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scs::fail {message} {
  upvar 1 failures failures
  lappend failures $message
  puts "FAIL  $message"
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# The plan is read from the script that adds the groups, which states it once
set source [open [file join [file dirname [file normalize [info script]]] spare_cells.tcl]]
set text [read $source]
close $source
if {![regexp {\nset plan \{([^\}]*\{[^\n]*\}\n)+\}} $text plan_text] ||
    ![regexp {\nset tie_fanout ([0-9]+)\n} $text -> tie_fanout]} {
  error "spare_check: no plan or tie fanout in spare_cells.tcl"
}
set plan [lindex [regsub {^\nset plan } $plan_text {}] 0]
set plan_cells 0
foreach {type count inputs} $plan {
  incr plan_cells $count
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Cells by group from their names, spare_gNN_TYPE_K
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name]} continue
  if {![regexp {^(spare_g[0-9]+)_(.+)_([0-9]+)$} $name -> group type index]} {
    scs::fail "spare cell $name does not follow the naming of the groups"
    continue
  }
  dict lappend groups $group [list $type $inst]
}

set types [dict create]
set ties  [dict create]
set complete [list]
foreach group [lsort -dictionary [dict keys $groups]] {
  set have [dict create]
  set xs [list]
  set ys [list]
  foreach entry [dict get $groups $group] {
    lassign $entry type inst
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_$type"} {
      scs::fail "[$inst getName] is $master, not sg13g2_$type"
      continue
    }
    if {![$inst isDoNotTouch]} {
      scs::fail "[$inst getName] is not protected (dont_touch)"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      scs::fail "[$inst getName] is not placed"
    }
    dict lappend have $type $inst
    lassign [scs::centre $inst] x y
    lappend xs $x
    lappend ys $y
  }

  # Inputs on the level of the plan, through a tie cell of the group that
  # drives nothing but the group's own inputs
  set whole 1
  foreach {type count inputs} $plan {
    set found [expr {[dict exists $have $type] ? [llength [dict get $have $type]] : 0}]
    dict incr types $type $found
    if {$found != $count} {
      scs::fail "$group holds $found sg13g2_$type, the plan $count"
      set whole 0
      continue
    }
    foreach inst [dict get $have $type] {
      foreach {pin level} $inputs {
        set net [[$inst findITerm $pin] getNet]
        set tie [expr {$level ? "tiehi" : "tielo"}]
        set driver NULL
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [$iterm getInst]
            }
          }
        }
        if {$driver eq "NULL" || ![regexp "^${group}_${tie}_\[0-9\]+\$" [$driver getName]]} {
          scs::fail "[$inst getName]/$pin is not tied by a $tie cell of $group"
          set whole 0
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [llength [[$iterm getNet] getITerms]] > 1} {
          scs::fail "[$inst getName]/[[$iterm getMTerm] getName] drives\
            [expr {[llength [[$iterm getNet] getITerms]] - 1}] pins"
          set whole 0
        }
      }
    }
  }
  foreach type {tielo tiehi} {
    if {![dict exists $have $type]} continue
    foreach inst [dict get $have $type] {
      dict incr ties $type
      set net [[$inst findITerm [expr {$type eq "tiehi" ? "L_HI" : "L_LO"}]] getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
      if {$loads > $tie_fanout} {
        scs::fail "[$inst getName] drives $loads pins, over the fanout limit of $tie_fanout"
      }
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {![string match ${group}_* [[$iterm getInst] getName]]} {
            scs::fail "[$inst getName] drives [[$iterm getInst] getName], outside $group"
            set whole 0
          }
        }
      }
    }
  }
  if {[llength $xs] == 0} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {$whole} {
    lappend complete [list $group $x $y]
  }
  puts [format "group %-10s at (%7.1f, %7.1f) um  %2d cells  %s" $group [scs::um $x] [scs::um $y] \
    [llength [dict get $groups $group]] [expr {$whole ? "complete" : "INCOMPLETE"}]]
}

puts "\nSpare cells by type, [dict size $groups] groups"
foreach {type count inputs} $plan {
  puts [format "  sg13g2_%-12s %5d" $type [dict get $types $type]]
}
foreach type {tielo tiehi} {
  puts [format "  sg13g2_%-12s %5d  (ties)" $type [expr {[dict exists $ties $type] ? [dict get $ties $type] : 0}]]
}
if {[dict size $groups] == 0} {
  scs::fail "no spare groups in the database"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# No spare pin shares a net with scan_en or with a scan input of the chains
set scan_nets [dict create [[[scs::pad scan_en] findITerm p2c] getNet] scan_en]
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] ||
      ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  dict set scan_nets [[$inst findITerm SCD] getNet] "scan input of [$inst getName]"
}
foreach group [dict keys $groups] {
  foreach entry [dict get $groups $group] {
    set inst [lindex $entry 1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $scan_nets $net]} {
        scs::fail "[$inst getName]/[[$iterm getMTerm] getName] is on the net of the\
          [dict get $scan_nets $net]"
      }
    }
  }
}

# Chain lengths, from each result pad's test mux back to the link pad
proc scs::driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc scs::through_buffers {net} {
  set inst [scs::driver_inst $net]
  while {$inst ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    set inst [scs::driver_inst [[$inst findITerm A] getNet]]
  }
  return $inst
}
puts "\nScan chains"
for {set i 0} {$i < 8} {incr i} {
  set mux  [scs::through_buffers [[[scs::pad res_d\[$i\]] findITerm c2p] getNet]]
  set head [scs::pad lnk_d\[$i\]]
  set length 0
  set inst [scs::through_buffers [[$mux findITerm A1] getNet]]
  while {$inst ne "NULL" && $inst ne $head && $length <= 10000} {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      scs::fail "chain $i reaches [$inst getName] after $length flops"
      break
    }
    if {[string match spare_g* [$inst getName]]} {
      scs::fail "chain $i holds spare flop [$inst getName]"
    }
    incr length
    set inst [scs::through_buffers [[$inst findITerm SCD] getNet]]
  }
  puts [format "  chain %d  %4d flops" $i $length]
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Manhattan distance from the centre of every other standard cell, fillers
# aside, to the centre of the nearest complete group
set worst 0
set worst_cell ""
set worst_group ""
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER" ||
      [string match spare_g* [$inst getName]]} continue
  lassign [scs::centre $inst] x y
  set nearest -1
  foreach entry $complete {
    lassign $entry group gx gy
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  incr cells
  if {$nearest < 0} break
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
    set worst_group $nearest_group
  }
}
if {[llength $complete] == 0} {
  scs::fail "no complete spare group"
} else {
  puts [format "\nReach: %d cells, worst %.1f um from %s to %s, limit %.0f um" $cells \
    [scs::um $worst] $worst_cell $worst_group $reach_limit]
  if {[scs::um $worst] > $reach_limit} {
    scs::fail [format "%s lies %.1f um from the nearest complete group, over %.0f um" \
      $worst_cell [scs::um $worst] $reach_limit]
  }
}

if {[llength $failures]} {
  puts "spare_check: FAIL, [llength $failures] findings"
  exit 1
}
puts "spare_check: PASS"
