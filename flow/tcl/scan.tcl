# ==============================================================================
# scan.tcl  scan flops in place of plain flops
# ==============================================================================

# scan_replace fails on this kit once the power grid exists, so it runs at
# the end of the floorplan step
set plain_before [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_dfrbp*"]]
scan_replace
set plain_after [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_dfrbp*"]]
if {$plain_after != 0} {
  error "$plain_after flops were left without a scan twin"
}

# ------------------------------------------------------------------------------
# Scan pins until the chains are stitched
# ------------------------------------------------------------------------------

# Every scan enable goes to scan_en now. Each scan input holds the flop's
# own output until the chains are stitched after placement, so shift keeps
# every value and no scan pin is left floating or unconstrained.
set block       [ord::get_db_block]
set scan_enable [[[scs::pad scan_en] findITerm p2c] getNet]
set scan_flops  0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  [$inst findITerm SCD] connect [$q getNet]
  incr scan_flops
}
puts "scan_replace: $plain_before plain flops replaced, $scan_flops scan flops on\
  [$scan_enable getName]"
