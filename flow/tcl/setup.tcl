# ==============================================================================
# setup.tcl  lookups shared by the flow hooks
# ==============================================================================

namespace eval scs {}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The one macro below a unit instance, such as u_hist0 or u_rec
proc scs::macro {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[lsearch -exact [split [$inst getName] {/.}] $unit] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

# Edge of a master that holds all its signal pins: N, S, E or W
proc scs::pin_edge {master} {
  set edges {}
  set width  [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] <= 0} {
          dict incr edges S
        } elseif {[$box yMax] >= $height} {
          dict incr edges N
        } elseif {[$box xMin] <= 0} {
          dict incr edges W
        } elseif {[$box xMax] >= $width} {
          dict incr edges E
        } else {
          dict incr edges inside
        }
      }
    }
  }
  if {[dict size $edges] != 1} {
    error "[$master getName] has signal pins on more than one edge: $edges"
  }
  return [lindex [dict keys $edges] 0]
}

# Orientation that turns the pin edge of a master to face north or south
proc scs::facing {master side} {
  set edge [scs::pin_edge $master]
  if {$edge ni {N S} || $side ni {N S}} {
    error "[$master getName]: no orientation turns edge $edge to $side"
  }
  return [expr {$edge eq $side ? "R0" : "MX"}]
}

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

# Pad cell driving or driven by a top-level port
proc scs::pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no pad cell on port $port"
}

# Supply pad cells of one master, in name order
proc scs::supply_pads {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

proc scs::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc scs::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
