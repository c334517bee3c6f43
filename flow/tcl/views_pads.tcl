# ==============================================================================
# views_pads.tcl  pad cells, bond pads and ports of the chip
# ==============================================================================

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc box_um {box} {
  return [list \
    [format %.3f [expr {[$box xMin] / $::scale}]] [format %.3f [expr {[$box yMin] / $::scale}]] \
    [format %.3f [expr {[$box xMax] / $::scale}]] [format %.3f [expr {[$box yMax] / $::scale}]]]
}

set out [open $::env(PADS_TSV) w]
puts $out [join {kind name cell orient x0 y0 x1 y1 net direction} \t]
puts $out [join [list die [$block getName] - - {*}[box_um [$block getDieArea]] - -] \t]

# Pad cells with the net on their pad pin and their class, and the bond
# pads beside them
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCover]} {
    puts $out [join [list bond [$inst getName] [$master getName] [$inst getOrient] \
      {*}[box_um [$inst getBBox]] - -] \t]
  } elseif {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
    set net -
    set pin [$inst findITerm pad]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      set net [[$pin getNet] getName]
    }
    puts $out [join [list pad [$inst getName] [$master getName] [$inst getOrient] \
      {*}[box_um [$inst getBBox]] $net [$master getType]] \t]
  }
}

# Port shapes, one line per shape
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [join [list port [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
        {*}[box_um $box] [[$bterm getNet] getName] [$bterm getIoType]] \t]
    }
  }
}
close $out
