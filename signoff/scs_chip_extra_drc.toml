# ----------------------------------------------------------------------------
# scs_chip_extra_drc.toml  the kit's extra DRC rule parts on a release GDS
# ----------------------------------------------------------------------------
#
# The release configuration (scs_chip.toml) leaves the kit's extra rule parts
# out, as every run over 10,000 cells does; some parts take hours flat. This
# configuration runs the drc check alone with them, on the GDS and database of
# a release run's build folder, with time-outs for hours:
#
#   signoff run signoff/scs_chip_extra_drc.toml --only drc \
#       -D build=RELEASE_RUN/build --out OUT
#
# It includes the same limits as the release configuration.

include  = "signoff/scs_chip.limits.toml"
design   = "design.json"
patience = 40

[vars]
build = "build"

[files]
synth = "$build/flow/results/ihp-sg13g2/scs_chip/base/1_2_yosys.v"
odb   = "$build/flow/results/ihp-sg13g2/scs_chip/eco/6_final.odb"
gds   = "$build/gds/scs_chip.gds"

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[decks]
extra_rules = true
