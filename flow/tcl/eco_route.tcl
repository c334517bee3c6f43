# ==============================================================================
# eco_route.tcl  routing of the nets that an ECO session changed
# ==============================================================================

# Needs the dictionary placed (instance name to location and master, taken
# before the edits) and global_route -start_incremental before the edits.

# Nets of every new, moved or resized cell lose their wires and are routed
# again
set changed [dict create]
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets routed again"

global_route -end_incremental

# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, because it takes pin access only for the nets that it routes: in a
# build from an empty folder, the first round stopped so on the output pins
# of the u_hist1 macro, whose pins lie off the routing grid, ten minutes in.
# Every net on the cell of each pin that the error names loses its wires,
# and the route runs again; any other error, or the same cell twice, stops
# the session.
proc scs::detailed_route_eco {arguments} {
  set block [ord::get_db_block]
  set retried {}
  while {1} {
    utl::teeStringBegin
    set code [catch {detailed_route {*}$arguments} message]
    set text [utl::teeStringEnd]
    if {!$code} return
    set pins {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    if {![string match *DRT-1231* $message] || ![llength $pins]} {
      error $message
    }
    foreach pin $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no cell $name, whose pin DRT-1231 named"
      }
      if {[lsearch -exact $retried $name] >= 0} {
        error "eco: $pin still has no access point after the nets of its cell were routed again"
      }
      lappend retried $name
      set nets 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr nets
        }
      }
      puts "eco: $nets nets of $name routed again after DRT-1231 on $pin"
    }
  }
}

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 \
  -verbose 1 -drc_report_iter_step 5]
scs::detailed_route_eco $arguments

# Antenna repair, as in the detailed routing stage
set round 0
while {[check_antennas] && $round < 5} {
  repair_antennas
  scs::detailed_route_eco $arguments
  incr round
}

write_db $::env(ECO_OUTPUT)
