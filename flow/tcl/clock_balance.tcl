# ==============================================================================
# clock_balance.tcl  gated clock branches delayed to the ungated registers
# ==============================================================================

# The tree builder balances a clock gate as one sink, so the registers behind
# the 40 gates arrive 0.5 to 1.1 ns ahead of the ungated ones, and every
# path between the two needs hold buffers. Each gated branch whose registers
# arrive early gets delay cells ahead of its gate's clock pin, one at a time,
# until its mean arrival is within 0.1 ns of the mean of the ungated
# registers of the same clock.

set block [ord::get_db_block]

# Clock gate or tree root above a register's clock pin
proc scs::branch_of {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list root $net]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      return [list gate $inst]
    } else {
      return [list root $net]
    }
  }
}

# Undo one trial cell: the gate's clock pin goes back to the cell's input net
proc scs::take_out {cell input} {
  if {$cell eq "NULL"} {
    error "clock_balance: trial delay cell not found"
  }
  set net    [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

proc scs::mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [scs::latency $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Registers by branch
set gated   [dict create]
set ungated [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set pin   "[$inst getName]/CLK"
  lassign [scs::branch_of [$clock getNet]] kind object
  if {$kind eq "gate"} {
    dict lappend gated [$object getName] $pin
  } else {
    dict lappend ungated [[scs::tree_root [$clock getNet]] getName] $pin
  }
}

set reference [dict create]
dict for {root pins} $ungated {
  dict set reference $root [scs::mean_arrival $pins]
}

# Delay of each candidate cell ahead of a gate, measured on the first gate
# that needs one
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set cell_delay  [dict create]

proc scs::add_delay {gate_name cell} {
  return [insert_buffer -buffer_cell $cell -load_pins [get_pins "$gate_name/CLK"] \
    -buffer_name balance_delay -net_name balance_clock]
}

# Branches to delay, with the time each is early
set early_by [dict create]
dict for {gate_name pins} $gated {
  set input [[$block findInst $gate_name] findITerm CLK]
  set root  [[scs::tree_root [$input getNet]] getName]
  if {![dict exists $reference $root]} continue
  set before [scs::mean_arrival $pins]
  dict set early_by $gate_name [list [dict get $reference $root] $before \
    [expr {[dict get $reference $root] - $before}]]
}

dict for {gate_name entry} $early_by {
  if {[lindex $entry 2] <= 0.1} continue
  set input [[$block findInst $gate_name] findITerm CLK]
  set pins  [dict get $gated $gate_name]
  foreach cell $delay_cells {
    set start [scs::mean_arrival $pins]
    set added [scs::add_delay $gate_name $cell]
    estimate_parasitics -placement
    dict set cell_delay $cell [expr {[scs::mean_arrival $pins] - $start}]
    scs::take_out [sta::sta_to_db_inst $added] $input
    estimate_parasitics -placement
  }
  break
}

# Chains from the measured delays, largest cell first, then one correction
# round on the measured result
set inserted 0
foreach round {chain correct} {
  dict for {gate_name entry} $early_by {
    lassign $entry target before
    set pins  [dict get $gated $gate_name]
    set early [expr {$target - [scs::mean_arrival $pins]}]
    foreach cell $delay_cells {
      set delay [dict get $cell_delay $cell]
      set count [expr {$delay > 0 ? int(($early + 0.05) / $delay) : 0}]
      if {$round eq "correct"} {
        set count [expr {min($count, 1)}]
      }
      for {set k 0} {$k < $count} {incr k} {
        scs::add_delay $gate_name $cell
        incr inserted
      }
      set early [expr {$early - $count * $delay}]
    }
  }
  estimate_parasitics -placement
}

set balance_report [list]
dict for {gate_name entry} $early_by {
  lassign $entry target before
  lappend balance_report [format "%-58s %5d %8.3f %8.3f %8.3f" $gate_name \
    [llength [dict get $gated $gate_name]] $target $before \
    [scs::mean_arrival [dict get $gated $gate_name]]]
}
detailed_placement
estimate_parasitics -placement
puts "clock_balance: $inserted delay cells ahead of [dict size $early_by] clock gates"
puts "clock_balance: cell delays $cell_delay"
