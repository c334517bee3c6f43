# ==============================================================================
# pdn.tcl  core ring, core straps and SRAM grids
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The ring sits in the 40 um between core and pad ring and is strapped to
# the twelve core supply pads on the east, south and west edges. Its 10 um
# lines keep 5 um apart, the kit's TM2.bR space beside a line wider than
# 5 um over a run of more than 50 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.0 -connect_to_pads

# TopMetal1 runs north to south and TopMetal2 east to west over the whole
# core, macros included. Both pitches sit on the cell grid (126 sites and
# 16 rows), so every strap meets the same rails.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.48 -offset 30.24 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.48 -offset 30.24 \
  -extend_to_core_ring

# Rails reach TopMetal1 through via stacks, which leaves Metal2 to Metal5
# to the signals apart from the stack landings
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAM supply pins run north to south on Metal4 over the full height.
# Metal5 straps cross them only over the macros and are joined to the
# TopMetal1 straps above, so the spine keeps Metal5 for signals.
set srams [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
