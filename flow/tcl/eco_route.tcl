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
