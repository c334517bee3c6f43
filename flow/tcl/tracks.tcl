# ==============================================================================
# tracks.tcl  routing tracks on the cell grid
# ==============================================================================

# The kit's own tracks miss the site and row grid. Vertical layers take the
# 0.48 um site pitch and horizontal ones 0.42 um, nine to a row, both counted
# from the core origin.
set core     [[ord::get_db_block] getCoreArea]
set x_offset [expr {[$core xMin] % [scs::dbu 0.48]}]
set y_offset [expr {[$core yMin] % [scs::dbu 0.42]}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset [scs::um $x_offset] -x_pitch 0.48 \
    -y_offset [scs::um $y_offset] -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
