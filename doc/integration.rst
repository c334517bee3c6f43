============================
Jabiru-SCS Integration Notes
============================

1 Pad order
===========

Jabiru-SCS replaces a previous part on the same board, and the north edge keeps
the link and result pin order of that part. The part has 48 pads: 30 signal
pads, six VDD and six VSS pads for the core, and three IOVDD and three IOVSS
pads for the I/O ring. The gaps between pads are closed with I/O filler cells.

All signal inputs use sg13g2_IOPadIn. The result pads (``res_clk``,
``res_valid`` and ``res_d``) use sg13g2_IOPadOut16mA, and ``spi_miso`` and
``irq`` use sg13g2_IOPadOut4mA. The supply pads are sg13g2_IOPadVdd,
sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss.

The north edge carries only the link, the result port and their I/O supply, with
the link data west of ``lnk_clk`` and the result port east of ``res_clk``. The
other edges carry the core supply and the slow signals. The pad instances of
``scs_chip`` are listed below edge by edge in clockwise order. Each signal pad
is named after its port (``u_pad_lnk_d0`` for ``lnk_d[0]``), and each supply
pad after its supply and edge.

=======================  ==========================================================================
Edge                     Pad instances in clockwise order
=======================  ==========================================================================
North, west to east      ``u_pad_iovss_n0``, ``u_pad_iovdd_n0``, ``u_pad_lnk_d0`` to
                         ``u_pad_lnk_d7``, ``u_pad_lnk_valid``, ``u_pad_lnk_frame``,
                         ``u_pad_lnk_clk``, ``u_pad_res_clk``, ``u_pad_res_valid``,
                         ``u_pad_res_d0`` to ``u_pad_res_d7``, ``u_pad_iovdd_n1``,
                         ``u_pad_iovss_n1``
East, north to south     ``u_pad_spi_sclk``, ``u_pad_spi_cs_n``, ``u_pad_spi_mosi``,
                         ``u_pad_spi_miso``, ``u_pad_vdd_e0``, ``u_pad_vss_e0``, ``u_pad_vdd_e1``,
                         ``u_pad_vss_e1``
South, east to west      ``u_pad_iovdd_s0``, ``u_pad_iovss_s0``, ``u_pad_vdd_s0``, ``u_pad_vss_s0``,
                         ``u_pad_clk``, ``u_pad_vdd_s1``, ``u_pad_vss_s1``, ``u_pad_rst_n``
West, south to north     ``u_pad_scan_en``, ``u_pad_test_mode``, ``u_pad_vdd_w0``, ``u_pad_vss_w0``,
                         ``u_pad_vdd_w1``, ``u_pad_vss_w1``, ``u_pad_irq``
=======================  ==========================================================================

The core supply pads of the east and west edges are placed at the height of the
combiner, and the south ones on both sides of the logic spine with ``clk``
between them, because the combiner draws most of the current and no core pad is
on the north edge. The die is about 2,680 by 2,810 um, derived in the
specification, section 9, and fixed at RTL freeze.

2 Supplies
==========

The core supply VDD is 1.2 V (1.08 to 1.32 V over the corners) and the I/O
supply IOVDD is 3.3 V (3.0 to 3.6 V). The six VDD and six VSS pads feed a core
ring, and all of them must be bonded. The power of the aligned close and the
drop budget of the core grid are given in the specification, section 10. Both
supplies must be stable before ``rst_n`` rises.

3 Result port load
==================

The result pins (``res_d``, ``res_valid`` and ``res_clk``) drive a board load of
10 pF each through sg13g2_IOPadOut16mA. The Liberty of that pad gives a
capacitance limit of 2.1 pF at the slow corner, although its delay tables reach
15 pF. Into 10 pF those tables give about 4.2 ns of delay and 3.75 ns of
transition at the slow corner. The outside pins of the result pads are therefore
listed as a board load in the sign-off limits, where they are held to the range
of the tables. The board must keep each result net, with the correlator input,
at or below 10 pF.

``res_clk`` leaves through the same pad type as the data and into the same load,
and the two pad delays therefore track each other. At the pins the data is valid
from the launching rising edge of ``res_clk`` until 9 ns before the next one.
The correlator therefore needs a setup time of at most 9 ns and a hold time of
at most 0 ns at its pins, after board skew between ``res_clk`` and the data.

4 Clocks
========

The chip needs three clocks, which may be asynchronous to each other. Their
requirements are listed below.

============  ======================  =========================================================
Clock         Frequency               Requirements
============  ======================  =========================================================
``clk``       117.5 MHz at most       running whenever the chip is used, with jitter and
                                      duty-cycle error within the 0.25 ns setup uncertainty
``lnk_clk``   50 MHz                  forwarded by the correlator with the link data, 50% duty
                                      cycle, because data is captured on both edges
``spi_sclk``  20 MHz at most          idle low, running only during a transaction
============  ======================  =========================================================

In scan shift ``clk`` runs at 25 MHz and clocks all scan flops, and ``lnk_clk``
and ``spi_sclk`` are not used. BIST runs on ``clk`` alone.

5 Reset and start-up
====================

``rst_n`` is held low until both supplies and ``clk`` are stable. It resets all
domains asynchronously and is released in the core and link domains through
their synchronizers. After ``rst_n`` rises, the SPI port and the link may be
used after the waits given in the specification, section 6.2.

The host then sets up the chip over SPI in this order:

1. Write the configuration: GROUP_MODE, GROUP_OVERLAY, DWELL, THRESHOLD,
   OVERLAY0_LO, OVERLAY0_HI, OVERLAY1_LO and OVERLAY1_HI.
2. Write APPLY, so that the configuration becomes active at the next frame
   start.
3. Write RESTART with 0xFF. The reset has already marked all groups for a
   restart, and the command keeps the sequence the same as for a later change.
4. Read STATUS, which reads 0xFF01 (APPLY pending and all groups restarting),
   and start the link.

All cells restart in the first complete frame, and their first result comes 19
frames later, when their first window closes. Steps 2 and 3 should be sent while
the link is idle between frames, so that they take effect at a known frame start
(interface specification, section 6.2). A later change of configuration repeats
steps 1 to 3, with RESTART naming the groups whose mode, overlay or dwell
changes.

A core reset (CTRL.core_reset set and cleared) returns the active configuration
to its reset values, so steps 2 and 3 must follow it. A link reset
(CTRL.link_reset) keeps the configuration and needs no further step. After
either, all cells restart in the first complete frame.

6 Memory BIST
=============

BIST tests all twelve macros with March C- and takes about 0.35 ms. It is
started by writing BIST_CTRL with bit 0 set. ``irq`` rises when it ends, and
BIST_STATUS can be polled instead. The host then reads BIST_STATUS bit 2 and
BIST_FAIL, and writes BIST_CTRL with bit 1 set to clear done and ``irq``.

BIST may be started while the link runs. The link input is then ignored and the
results in flight are dropped and counted in CNT_DROPPED. The configuration is
kept, and all cells restart in the first complete frame after BIST. A host that
needs all results should therefore run BIST before the link starts.

7 Correlator requirements
=========================

The correlator must meet these rules:

* Send exactly 512 subsums per frame in cell order, with ``lnk_frame`` set on
  cell 0 only, and at most one subsum per ``lnk_clk`` cycle.
* Keep ``lnk_valid`` low in cycles without a subsum.
* Accept each result beat, because the result port has no flow control.
* Pair result beats from the first high cycle of ``res_valid`` after a low
  cycle, low byte first, and discard a single beat followed by a low cycle.
* Read the results of an aligned close in the slot 25 us after the last subsum
  of the frame, by which time all results of that frame have left.

A damaged frame (short, long or overflowed) restarts all cells in the next
complete frame. The next results then come 20 frames after the damaged one. The
counters CNT_SHORT, CNT_LONG and CNT_OVERFLOW show which error occurred.

8 Hand-off views
================

The views below are to be built from the final routed database of ``scs_chip``
and are not kept in the repository. They are planned Makefile targets, and the
Makefile does not build them yet.

==========  ==========================================================
View        Content
==========  ==========================================================
GDS         the chip layout with seal ring and fill
LEF         abstract of the chip with its pads
Liberty     timing model of the chip ports, one file for each corner
Netlist     gate-level Verilog of ``scs_chip`` with pads and macros
SPEF        parasitics extracted from the routed chip
SDC         constraints of the modes func, shift and bist
==========  ==========================================================
