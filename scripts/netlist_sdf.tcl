# ==============================================================================
# netlist_sdf.tcl  extracted delays of the final layout for simulation
# ==============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set work $::env(SDF_WORK)

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------

define_corners slow fast
foreach {corner stdcell io sram} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$io.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
                 RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram.lib
  }
}
read_db $::env(SDF_DB)

# Physical-only cells (bond pads, fillers, taps, antenna diodes) stay out of
# the netlist, as in the flow's own final netlist
set physical [list]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} \
           [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/netlist.v

# An unrouted database (the placed one in CI) gives the netlist alone
if {[info exists ::env(SDF_NETLIST_ONLY)]} {
  exit
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# As the ECO extracts: the technology LEF's cut resistances, the kit's
# OpenRCX rules, and every capacitance scaled by 1.12 for the slow corner and
# 0.88 for the fast one
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $work/extracted.spef

set source [open $work/extracted.spef]
set text   [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "netlist_sdf: no '*C_UNIT 1 PF' line in the extracted SPEF"
  }
  set out [open $work/$corner.spef w]
  puts -nonewline $out $scaled
  close $out
  read_spef -corner $corner $work/$corner.spef
  file delete $work/$corner.spef
}
file delete $work/extracted.spef

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------

# The flow's constraints leave test_mode and scan_en free, so no arc is cut
# by case analysis and the file serves the shift and the BIST runs alike
set ::env(SIGNOFF_MODE) flow
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  write_sdf -corner $corner -divider . -no_timestamp $work/$corner.sdf
  puts "netlist_sdf: $work/$corner.sdf"
}
