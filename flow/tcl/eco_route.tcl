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
# The router takes pin access only for the nets that it routes, and stopped
# with DRT-1231 (no access point) on an output pin of the u_hist1 macro,
# whose pins lie off the routing grid, in a build from an empty folder: the
# round had changed another net of that macro. Running the router again in
# the same session left 1,673 markers that no iteration changed. Every net
# of a macro that a changed net reaches is therefore routed again with it.
set macro_nets 0
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net isSpecial]} continue
      if {![dict exists $changed [$other_net getName]]} {
        dict set changed [$other_net getName] $other_net
        incr macro_nets
      }
    }
  }
}
puts "eco: $macro_nets more nets of the macros that changed nets reach"

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets routed again"

global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 \
  -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$arguments

# Antenna repair, as in the detailed routing stage
set round 0
while {[check_antennas] && $round < 5} {
  repair_antennas
  detailed_route {*}$arguments
  incr round
}

write_db $::env(ECO_OUTPUT)
