# ----------------------------------------------------------------------------
# scs_chip.toml  sign-off configuration of the chip
# ----------------------------------------------------------------------------

include  = "signoff/scs_chip.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/scs_chip/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/scs_chip/eco/6_final.odb"
gds   = "build/gds/scs_chip.gds"

# ----------------------------------------------------------------------------
# Pad libraries by corner
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/scs_chip.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/scs_chip.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/sdc/scs_chip.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# Board drivers on every input, clocks included
[[timing.port]]
name   = "*"
driver = "sg13g2_buf_8"

# The slow outputs see the same 10 pF board load as the result port
[[timing.port]]
name    = "spi_miso"
load_ff = 10000

[[timing.port]]
name    = "irq"
load_ff = 10000

[[timing.port]]
name    = "res_clk"
modes   = ["shift"]
load_ff = 10000

# Scan shift: the tester drives inputs 5 to 10 ns after the rising edge of clk and
# strobes outputs 10 ns ahead of the rising edge
[[timing.port]]
name     = "lnk_d*"
modes    = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name     = "lnk_valid"
modes    = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name     = "lnk_frame"
modes    = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name     = "spi_mosi"
modes    = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name     = "spi_cs_n"
modes    = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name      = "res_d*"
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "res_valid"
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "spi_miso"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Board loads beyond the pads' Liberty limits
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_res_d*/pad", "u_pad_res_valid/pad", "u_pad_res_clk/pad"]
reason = "the result port drives the correlator board's 10 pF, beyond the 2.1 pF Liberty limit of sg13g2_IOPadOut16mA at the slow corner; its tables reach 15 pF"

[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the SPI and interrupt outputs drive the same 10 pF board load, beyond the 0.66 pF Liberty limit of sg13g2_IOPadOut4mA at the slow corner; its tables reach 10 pF"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The SPI registers take rst_n without a synchronizer, so this entry comes
# ahead of the reset entry
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func", "bist"]
reason = "spi_sclk runs only inside a transaction, and the interface puts the first SCLK edge at least 100 ns after rst_n rises; the SDC bounds rst_n to 8.51 ns"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "the pad reset asserts at once and is released through a reset synchronizer in each domain"

# The pin mask of a link reset is taken ahead of the request synchronizers
[[crossing]]
scheme = "other"
from   = ["u_core.u_spi.ctrl_link_reset"]
to     = ["res_valid", "res_d"]
modes  = ["func", "bist"]
reason = "a link reset silences the result port as it is written, res_valid through one kit AND gate and res_d one gate behind it, so that a beat leaves whole or not at all and the correlator discards a single beat; the reset sweep checks the pins at every phase of lnk_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.ctrl_core_reset", "u_core.u_spi.ctrl_link_reset", "u_core.u_spi.ctrl_queue_reset", "u_core.u_bist.bist_active"]
modes  = ["func", "bist"]
reason = "register-driven reset requests, sampled by a two-flop reset synchronizer in each domain they reach, so that they assert and release on that domain's edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_queue_reset.core_stopped", "u_core.u_queue_reset.link_clear", "u_core.u_queue_reset.link_lost"]
reason = "queue reset handshake levels, each held for the rest of the reset and taken by a two-flop synchronizer; synthesis names the judged flag after the pointer clear that it drives (link_clear)"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that rst_n reaches every flop directly; the tester holds rst_n high while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_subsum_fifo.wr_gray", "u_core.u_subsum_fifo.issue_gray", "u_core.u_subsum_fifo.frame_wr_gray", "u_core.u_subsum_fifo.frame_rd_gray", "u_core.u_result_port.wr_gray", "u_core.u_result_port.wr_bin", "u_core.u_result_port.rd_gray"]
reason = "Gray pointers of the subsum FIFO, the frame-start queue and the result queue; synthesis merges the top bit of the result queue's Gray write pointer into wr_bin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_link_rx.short_toggle", "u_core.u_link_rx.long_toggle", "u_core.u_link_rx.overflow_toggle", "u_core.u_spi.req_toggle", "u_core.u_spi.ack", "u_core.u_spi.busy_toggle"]
reason = "event and request toggles, each one bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_subsum_fifo.frame_addr", "u_core.u_subsum_fifo.frame_error"]
reason = "frame-start queue entries, written before the Gray pointer that publishes them and held until the core side frees them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_result_port.entry"]
reason = "result queue entries, written before the Gray write pointer publishes them and held until the read pointer frees them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.req_addr", "u_core.u_spi.req_data", "u_core.u_spi.req_read", "u_core.u_spi.shadow_*"]
reason = "SPI request fields and shadow configuration, held while the request toggle is synchronized into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.core_rdata"]
reason = "core register read data, held while the acknowledge toggle is synchronized into the SPI domain"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis; the chains reach res_d only in test_mode"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Access power that the enable duties leave out, from the counted accesses
# of the aligned close (scripts/sram_power.py)
[power.macro_mw]
RM_IHPSG13_1P_512x32_c2_bm_bist = 0.777
RM_IHPSG13_1P_512x64_c2_bm_bist = 1.133
RM_IHPSG13_2P_512x16_c2_bm_bist = 0.433

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Committed views against those that make views-build writes from the final
# database
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

# ----------------------------------------------------------------------------
# Rule decks
# ----------------------------------------------------------------------------

# The kit's main rules, front end and back end, and its density rules, as
# at a release of over 10,000 cells. The extra rule parts run flat on one
# thread each: on eco_closure parts 1, 2, 3 and 5 gave no marker after 30 to
# 60 minutes, and parts 0 and 4 had not ended after 90 minutes.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Power targets of release 1.1 (specification, section 13)
# ----------------------------------------------------------------------------

[[goal]]
figure = "clock_power_mw"
max    = 9.0

[[goal]]
figure = "power_mw"
max    = 58.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.020

[[goal]]
figure = "setup_slack_ns"
min    = 0.200
