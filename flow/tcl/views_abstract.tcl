# ==============================================================================
# views_abstract.tcl  LEF abstract and netlists of the chip
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# Liberty marks the supply pads as logic cells, so they stay in the netlists
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/scs_chip.lef

# Fillers, corners, bond pads and antenna diodes are left out of both netlists
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $::env(VIEWS_OUT)/scs_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_OUT)/scs_chip.pg.v
