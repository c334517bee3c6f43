# ==============================================================================
# clock_balance.tcl  early clock branches delayed to the latest registers
# ==============================================================================

# The tree builder balances each clock gate as one sink, and the depth of
# the tree under a gate follows its register count, so small gated branches
# and some leaves of the ungated tree arrive early. Delay cells go ahead of
# the highest tree node whose registers all arrive early, so that one chain
# serves a whole subtree.

set block [ord::get_db_block]

proc scs::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock input of a buffer, delay cell or clock gate, or NULL for any other
# cell. Inverters end the walk: their registers take the other edge.
proc scs::node_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# Latest register arrival below a net, kept for every tree node on the way
# in ::scs::late, and every register arrival in ::scs::arrivals
proc scs::walk_down {net} {
  set latest -1.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set arrival [scs::latency "[$inst getName]/[[$iterm getMTerm] getName]"]
      set latest  [expr {max($latest, $arrival)}]
      lappend ::scs::arrivals $arrival
      continue
    }
    if {[scs::node_input $inst] ne $iterm} continue
    set output [scs::output_net $inst]
    if {$output eq "NULL"} continue
    set late [scs::walk_down $output]
    if {$late < 0} continue
    set ::scs::late([$inst getName]) $late
    set latest [expr {max($latest, $late)}]
  }
  return $latest
}

# Delay cells and their estimated delays at the slow corner. Each drives one
# clock input, from a register's (2 fF) to a 16x buffer's (16 fF). The
# shortest step is a 1x buffer: at these loads its delay is near a 2x
# buffer's (0.120 against 0.131 ns at 2 fF, 0.184 against 0.164 ns at 16 fF,
# slow corner, input slew 0.097 ns, Liberty tables), for 58% of its internal
# energy a transition. These cells switch every cycle; in the first build of
# release 1.1 (run release_1_1) 239 2x buffers of this pass drew 0.48 mW.
set ::scs::delay_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.32 sg13g2_buf_1 0.18}

# Cells for an amount in ns, largest first, never more than 20 ps over it
proc scs::delay_chain {amount} {
  set cells [list]
  foreach {cell delay} $::scs::delay_cells {
    while {$amount >= $delay - 0.02} {
      lappend cells $cell
      set amount [expr {$amount - $delay}]
    }
  }
  return $cells
}

proc scs::chain_delay {cells} {
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [dict get $::scs::delay_cells $cell]}]
  }
  return $total
}

# Top-down pass: a node whose latest register is more than the step below the
# target gets a chain ahead of its clock input, and its subtree counts that
# delay as done
proc scs::delay_down {net done target step} {
  set count 0

  # A register that the tree builder hung on a net beside tree nodes takes
  # a chain of its own, placed at the register, as such nets run far
  set registers [list]
  set nodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    } elseif {[info exists ::scs::late([$inst getName])]} {
      incr nodes
    }
  }
  foreach iterm [expr {$nodes ? $registers : {}}] {
    set pin   "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set extra [expr {$target - [scs::latency $pin] - $done}]
    if {$extra <= $step} continue
    lassign [[$iterm getInst] getLocation] x y
    foreach cell [scs::delay_chain $extra] {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name clock_delay \
        -net_name clock_delay -location [list [scs::um $x] [scs::um $y]]
      incr count
    }
  }

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![info exists ::scs::late([$inst getName])] || [scs::node_input $inst] ne $iterm} continue
    set name  [$inst getName]
    set extra [expr {$target - $::scs::late($name) - $done}]
    set added 0.0
    if {$extra > $step} {
      set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
      foreach cell [scs::delay_chain $extra] {
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clock_delay \
          -net_name clock_delay
        incr count
      }
      set added [scs::chain_delay [scs::delay_chain $extra]]
    }
    incr count [scs::delay_down [scs::output_net $inst] [expr {$done + $added}] $target $step]
  }
  return $count
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# The target is the 98th percentile of the register arrivals, so that a few
# late leaves do not pull the whole tree after them. Two passes: the second
# corrects the estimated cell delays with the arrivals that they gave.
set root   [[[scs::pad clk] findITerm p2c] getNet]
set placed 0
foreach pass {1 2} {
  array unset ::scs::late
  set ::scs::arrivals [list]
  scs::walk_down $root
  set sorted [lsort -real $::scs::arrivals]
  set target [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
  set inserted [scs::delay_down $root 0.0 [expr {$target - 0.03}] 0.08]
  puts [format "clock_balance: pass %d, arrivals %.3f to %.3f ns, target %.3f ns, %d delay cells" \
    $pass [lindex $sorted 0] [lindex $sorted end] $target $inserted]
  incr placed $inserted
  detailed_placement
  estimate_parasitics -placement
}
puts "clock_balance: $placed delay cells in the core clock tree"
