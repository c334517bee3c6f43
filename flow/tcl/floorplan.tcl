# ==============================================================================
# floorplan.tcl  pad ring, macro columns and keep-outs
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
#
# Width. The north edge holds 25 pads of 80 um at an 81 um pitch (2,024 um)
# with 8 um to each corner, so the north pad row is 2,040 um long. Corners
# (180 um), bond pads and seal ring (140 um) add 640 um: the die is 2,680 um
# wide. A margin of 40 um inside the pad ring holds the core ring, so the
# core starts at 360 um and is 4,083 sites (1,959.84 um) wide. Two 784.48 um
# macros leave a spine of 390.88 um. Rows are counted from the die origin,
# so the core starts at row 96 (362.88 um) in y.
#
# Height. The outline is frozen at 53% core utilization, (standard cells +
# macros) over the core, from the areas of the first routed database after
# its ECO (run record "ECO on the first routed database"):
#   macros     10 x 784.48 x 191.34 + 416.64 x 191.34 + 402.61 x 219.77
#              = 1,669,226 um2
#   cells      619,962 um2, scan, clock tree and repair buffers included
#   core area  (1,669,226 + 619,962) / 0.53 = 4,319,223 um2
#   height     4,319,223 / 1,959.84 = 2,203.87 um, 584 rows of 3.78 um
#              = 2,207.52 um
# With the same margin above, the die is 2,207.52 + 2 x 362.88 = 2,933.28 um
# high.
#
# Columns, from the north core edge down: a 120 um band, a back-to-back
# macro pair, a 100 um channel, two more pairs each followed by a channel,
# and the south band below.

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_x0    [scs::um [$core xMin]]
set core_x1    [scs::um [$core xMax]]
set core_y1    [scs::um [$core yMax]]
set die_x1     [scs::um [[$block getDieArea] xMax]]
set die_y1     [scs::um [[$block getDieArea] yMax]]

set north_band 120.0
# The channels between the macro pairs are 330 um high. Each serves two
# macros a side, and at 220 um (first routed run) they carried the red of
# the congestion map, while the south band, which serves one macro a side,
# stood nearly empty at 354 um. The 87 um that the frozen outline adds and
# 133 um of the south band go to the two channels, which leaves the south
# band 221 um (run record "Channels on the frozen outline"). At 100 um
# global routing never converged at the accumulator channel mouths (run
# record "First global routes and the channel height").
set channel    330.0
set pair_gap   10.0
set halo       10.0

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set ring_x0   [expr {$io_offset + $::env(IO_LENGTH)}]
set ring_x1   [expr {$die_x1 - $io_offset - $::env(IO_LENGTH)}]
set ring_y1   [expr {$die_y1 - $io_offset - $::env(IO_LENGTH)}]

make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Macro column geometry, needed here to set the side pads against the channels
set fifo_master [[scs::macro u_fifo] getMaster]
set wide_master [[scs::macro u_hist0] getMaster]
set fifo_height [scs::um [$fifo_master getHeight]]
set wide_height [scs::um [$wide_master getHeight]]
set pair_height [expr {$fifo_height + $pair_gap + $wide_height}]
set column_top  [expr {$core_y1 - $north_band}]
set channel_top [list]
set y [expr {$column_top - $pair_height}]
for {set k 0} {$k < 3} {incr k} {
  lappend channel_top $y
  set y [expr {$y - $channel - 2 * $wide_height - $pair_gap}]
}

# Core supply pads of the east and west edges face the middle channel, where
# the combiner draws most of the current. Supply pads of a group stand at a
# 90 um pitch, so a 10 um filler separates each pair.
set middle_channel [expr {[lindex $channel_top 1] - $channel / 2}]
set group_bottom   [expr {round($middle_channel - (4 * 80 + 3 * 10) / 2.0)}]
set spine_centre   [expr {($core_x0 + $core_x1) / 2}]
set clk_x          [expr {round($spine_centre - 40)}]

# Each side is listed clockwise, as in the pad order of the plan, with the
# lower edge of each pad along its row. Supply pads of one kind are taken in
# name order.
set north [list]
set x [expr {$ring_x0 + 8}]
foreach name {
  IOVSS IOVDD
  lnk_d[0] lnk_d[1] lnk_d[2] lnk_d[3] lnk_d[4] lnk_d[5] lnk_d[6] lnk_d[7]
  lnk_valid lnk_frame lnk_clk res_clk res_valid
  res_d[0] res_d[1] res_d[2] res_d[3] res_d[4] res_d[5] res_d[6] res_d[7]
  IOVDD IOVSS
} {
  lappend north $name $x
  set x [expr {$x + 81}]
}

set top_pad [expr {$ring_y1 - 8 - 80}]
set east [list \
  spi_sclk $top_pad \
  spi_cs_n [expr {$top_pad - 81}] \
  spi_mosi [expr {$top_pad - 162}] \
  spi_miso [expr {$top_pad - 243}] \
  VDD      [expr {$group_bottom + 270}] \
  VSS      [expr {$group_bottom + 180}] \
  VDD      [expr {$group_bottom + 90}] \
  VSS      $group_bottom]

set corner_pad [expr {$ring_x1 - 8 - 80}]
set south [list \
  IOVDD    $corner_pad \
  IOVSS    [expr {$corner_pad - 90}] \
  VDD      [expr {$clk_x + 180}] \
  VSS      [expr {$clk_x + 90}] \
  clk      $clk_x \
  VDD      [expr {$clk_x - 90}] \
  VSS      [expr {$clk_x - 180}] \
  rst_n    [expr {$clk_x - 270}]]

set west [list \
  scan_en   [expr {$group_bottom - 180}] \
  test_mode [expr {$group_bottom - 90}] \
  VDD       $group_bottom \
  VSS       [expr {$group_bottom + 90}] \
  VDD       [expr {$group_bottom + 180}] \
  VSS       [expr {$group_bottom + 270}] \
  irq       [expr {$group_bottom + 360}]]

set supply [dict create]
foreach {kind master} {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
} {
  dict set supply $kind [scs::supply_pads $master]
}

foreach {row pads} [list IO_NORTH $north IO_EAST $east IO_SOUTH $south IO_WEST $west] {
  foreach {name location} $pads {
    if {[dict exists $supply $name]} {
      set instance [lindex [dict get $supply $name] 0]
      if {$instance eq ""} {
        error "more $name pads planned than the netlist holds"
      }
      dict set supply $name [lrange [dict get $supply $name] 1 end]
    } else {
      set instance [[scs::pad $name] getName]
    }
    place_pad -row $row -location $location $instance
  }
}

dict for {kind names} $supply {
  if {$names ne {}} {
    error "$kind pads left without a place: $names"
  }
}

# Fillers close every gap, so no two supply pads abut
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) \
  [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"] \
  -offset [list 5.0 [expr {-double($::env(IO_BONDPAD_SIZE))}]]
remove_io_rows

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------

# Pin edges face each other across a channel. A pair stands back to back
# with a small gap, and the lower macros of both columns line up, so the
# three channels run straight across the spine.
set columns {
  west {u_fifo N u_hist0 S u_hist1 N u_hist2 S u_hist3 N u_hist4 S}
  east {u_rec  N u_acc0  S u_acc1  N u_acc2  S u_acc3  N u_acc4  S}
}
dict for {side stack} $columns {
  set bottom [lindex $channel_top 0]
  foreach {upper upper_facing lower lower_facing} $stack {
    set upper_y [expr {$bottom + $wide_height + $pair_gap}]
    foreach {unit facing y} [list $upper $upper_facing $upper_y $lower $lower_facing $bottom] {
      set inst   [scs::macro $unit]
      set master [$inst getMaster]
      set width  [scs::um [$master getWidth]]
      set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
      place_macro -macro_name [$inst getName] \
        -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation [scs::facing $master $facing] -exact
      $inst setPlacementStatus FIRM
    }
    set bottom [expr {$bottom - $channel - 2 * $wide_height - $pair_gap}]
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No rows within the halo, so no cell, filler or buffer lands there. The
# channel mouths get no blockage: emptying them lengthened the nets that
# cross them and raised the global-route overflow (run record "Soft
# blockages at the channel mouths").
cut_rows -halo_width_x $halo -halo_width_y $halo
