# ==============================================================================
# scan_stitch.tcl  scan chains stitched by placement
# ==============================================================================

set block  [ord::get_db_block]
set chains 8

# ------------------------------------------------------------------------------
# Netlist lookups
# ------------------------------------------------------------------------------

proc scs::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc scs::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net that a placement buffer chain starts from
proc scs::unbuffered {net} {
  set driver [scs::driver $net]
  while {$driver ne "NULL" && [scs::is_buffer [$driver getInst]]} {
    set net    [[[$driver getInst] findITerm A] getNet]
    set driver [scs::driver $net]
  }
  return $net
}

# Clock root of a flop: the net reached through clock gates, inverters and
# buffers, which ends at a pad or at a clock mux
proc scs::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [scs::driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_*lgcp* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return $net
    }
  }
}

proc scs::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# The falling-edge flops (the link capture flops and the falling stages of
# the link reset synchronizers, named so by synthesis) lead their chains: a
# rising-edge flop ahead of them would lose a bit in shift. Every other flop
# is ordered along a serpentine of 60 um bands from the north core edge
# down, with the direction changing from band to band.
set core_clock [[[scs::pad clk] findITerm p2c] getNet]
set band       [scs::dbu 60.0]
set core_top   [[$block getCoreArea] yMax]
set heads      [list]
set body       [list]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match {*$_DFF_N*} [$inst getName]]} {
    lappend heads [$inst getName]
    continue
  }
  lassign [scs::centre $inst] x y
  set row [expr {($core_top - $y) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend body [list $row $key [$inst getName]]
}
if {[llength [lsearch -all $heads */u_link_rx/fall_i*]] != $chains} {
  error "expected $chains falling-edge link data flops, found [llength $heads] falling-edge flops"
}
set heads [concat [lsort -dictionary [lsearch -all -inline $heads */fall_i*]] \
             [lsort -dictionary [lsearch -all -inline -not $heads */fall_i*]]]
set body  [lsort -integer -index 1 $body]
set body  [lsort -integer -index 0 $body]

# ------------------------------------------------------------------------------
# Chain contents
# ------------------------------------------------------------------------------

# Lengths differ by one at most. Heads go round the chains in turn, so the
# data flop of lnk_d[i] leads chain i.
set total [expr {[llength $heads] + [llength $body]}]
set next  0
for {set i 0} {$i < $chains} {incr i} {
  set length [expr {$total / $chains + ($i < $total % $chains)}]
  set chain($i) [list]
  for {set k $i} {$k < [llength $heads]} {incr k $chains} {
    lappend chain($i) [lindex $heads $k]
  }
  set count [expr {$length - [llength $chain($i)]}]
  foreach entry [lrange $body $next [expr {$next + $count - 1}]] {
    lappend chain($i) [lindex $entry 2]
  }
  incr next $count
}

# A chain ends on a core-clock flop that is no synchronizer's first stage:
# the result port times the chain end against clk only, and a synchronizer
# must not drive a pad. The nearest such flop is swapped to the end.
for {set i 0} {$i < $chains} {incr i} {
  set last [expr {[llength $chain($i)] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    set inst [$block findInst [lindex $chain($i) $k]]
    if {![string match *meta* [$inst getName]] && [scs::clock_root $inst] eq $core_clock} break
  }
  if {$k < 0} {
    error "chain $i holds no flop that can end it"
  }
  set end [lindex $chain($i) $k]
  lset chain($i) $k [lindex $chain($i) $last]
  lset chain($i) $last $end
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc scs::q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

for {set i 0} {$i < $chains} {incr i} {
  set previous [[[scs::pad lnk_d\[$i\]] findITerm p2c] getNet]
  foreach name $chain($i) {
    set inst [$block findInst $name]
    set scd  [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [scs::q_net $inst]
  }
  set chain_end($i) $previous
}

# ------------------------------------------------------------------------------
# Result pad test mux
# ------------------------------------------------------------------------------

# Synthesis folded the placeholder chain outputs, which leaves each result
# pad behind a gate Y = !test_mode & data (sg13g2_nor2b_1, test_mode on A).
# Each gate is replaced by a mux on the same place that takes the chain end
# in test mode.
set test_mode [[[scs::pad test_mode] findITerm p2c] getNet]
set mux2      [[ord::get_db] findMaster sg13g2_mux2_1]
for {set i 0} {$i < $chains} {incr i} {
  set pad_input [[[scs::pad res_d\[$i\]] findITerm c2p] getNet]
  set gate      [[scs::driver [scs::unbuffered $pad_input]] getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_nor2b_1" ||
      [scs::unbuffered [[$gate findITerm A] getNet]] ne $test_mode} {
    error "res_d\[$i\] is driven by [$gate getName] ([[$gate getMaster] getName]),\
      not by the folded test mux"
  }
  set data   [[$gate findITerm B_N] getNet]
  set select [[$gate findITerm A] getNet]
  set output [[$gate findITerm Y] getNet]
  set name   "[$gate getName]_scan_mux"
  set mux    [odb::dbInst_create $block $mux2 $name]
  $mux setLocation {*}[$gate getLocation]
  $mux setOrient [$gate getOrient]
  $mux setPlacementStatus PLACED
  odb::dbInst_destroy $gate
  [$mux findITerm A0] connect $data
  [$mux findITerm A1] connect $chain_end($i)
  [$mux findITerm S]  connect $select
  [$mux findITerm X]  connect $output
}
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# One line a chain, then each chain's flops in shift order, which the scan
# shift simulation reads
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %10s  %-44s %s" chain flops "wire um" head tail]
for {set i 0} {$i < $chains} {incr i} {
  set wire 0
  set from [scs::centre [scs::pad lnk_d\[$i\]]]
  foreach name $chain($i) {
    set to [scs::centre [$block findInst $name]]
    incr wire [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set from $to
  }
  set line [format "%-6s %7d %10.0f  %-44s %s" $i [llength $chain($i)] [scs::um $wire] \
    [lindex $chain($i) 0] [lindex $chain($i) end]]
  puts $report $line
  puts "scan chain $line"
}
for {set i 0} {$i < $chains} {incr i} {
  puts $report "\nchain $i lnk_d\[$i\] res_d\[$i\]"
  puts $report [join $chain($i) \n]
}
close $report
