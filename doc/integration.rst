============================
Jabiru-SCS Integration Notes
============================

Jabiru-SCS is a GNSS secondary-code synchronizer in IHP SG13G2, delivered as
one flat chip, ``scs_chip``, with 48 pads. It sits beside the L1/L5 correlator
on the board of the part that it replaces, receives the correlator's subsums on
a DDR link and returns one result per closing cell on the result port. A host
sets it up over SPI.

1 Pad order
===========

The north edge carries only the link, the result port and their I/O supply, in
the order of the previous part. The I/O supply pads sit at both ends, the link
data west of ``lnk_clk`` and the result port east of ``res_clk``. The other
edges carry the core supply and the slow signals. The order of every edge is
given below, clockwise, with each supply pad named by its supply.

====================  ==========================================================
Edge                  Pads in clockwise order
====================  ==========================================================
North, west to east   IOVSS, IOVDD, ``lnk_d[0]`` to ``lnk_d[7]``, ``lnk_valid``,
                      ``lnk_frame``, ``lnk_clk``, ``res_clk``, ``res_valid``,
                      ``res_d[0]`` to ``res_d[7]``, IOVDD, IOVSS
East, north to south  ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
                      VDD, VSS, VDD, VSS
South, east to west   IOVDD, IOVSS, VDD, VSS, ``clk``, VDD, VSS, ``rst_n``
West, south to north  ``scan_en``, ``test_mode``, VDD, VSS, VDD, VSS, ``irq``
====================  ==========================================================

Signal inputs use sg13g2_IOPadIn, which has no pull resistor. The result port
(``res_clk``, ``res_valid`` and ``res_d``) uses sg13g2_IOPadOut16mA, and
``spi_miso`` and ``irq`` use sg13g2_IOPadOut4mA. The supply pads are
sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss. I/O
fillers close every gap in the ring, so no two supply pads abut.

The position of each pad, its instance and the centre of its bond pad are listed
in the Jabiru-SCS Pad Order, which ``scripts/pad_order.py`` writes from the
final database. The script fails, and writes nothing, when the placed order
differs from the table above. The core supply pads of the east and
west edges face the middle channel of the macro columns, where the combiner
draws most of the current, and the south ones stand on both sides of ``clk``, so
their positions follow the outline.

2 Supplies
==========

The chip has a core supply and an I/O supply, which are listed below with their
pads. Every supply pad must be bonded. The pads of one supply are joined inside
the chip, the core pads through the core ring and the I/O pads through the
rails of the pad ring.

=========  ========  ===================  ========================================
Supply     Nominal   Corners              Pads
=========  ========  ===================  ========================================
VDD        1.2 V     1.08 V to 1.32 V     six, two each on the east, south and
                                          west edges
VSS        0 V                            six, beside the VDD pads
IOVDD      3.3 V     3.0 V to 3.6 V       three, one at each end of the north
                                          edge and one on the south edge
IOVSS      0 V                            three, beside the IOVDD pads
=========  ========  ===================  ========================================

Both supplies must be stable before ``rst_n`` rises. The supply figures of
release 1.1.1 (run ``rel_d``, section 12) are listed below. Sign-off takes
the power at the slow corner over the aligned close, in which all 512 cells
close in one frame. Both power figures include the pad cells.

=======================================  =================  ==============================
Figure                                   Value              Limit
=======================================  =================  ==============================
Power, aligned close, slow corner        56.24 mW, of it    58.0 mW (release 1.1 target)
                                         16.83 mW in pads
Clock power, aligned close               6.52 mW            9.0 mW (release 1.1 target)
Power, BIST in groups of three           44.62 mW, of it    below the aligned close
                                         5.12 mW in pads
Static drop on VDD, aligned close        0.34% (3.63 mV)    1.6% of 1.08 V (17.3 mV)
Static drop on VSS, aligned close        0.31% (3.39 mV)    1.6% of 1.08 V (17.3 mV)
Worst supply wire or via                 28.6% of the LEF   70% at 1.25 times the
                                         DC limit (VDD      aligned-close power
                                         Metal1)
=======================================  =================  ==============================

Both power figures count every SRAM access. Sign-off prices an access from
the high time of its enable, and the access energy that this leaves out is
added to its power as ``power.macro_mw``. At the aligned close that is
12.5 mW, from a count of the accesses in the simulation
(``scripts/sram_power.py``). ``scripts/bist_power.sh`` counts the BIST figure
the same way, from 29.9 mW as sign-off prices it. The drop and
electromigration figures rest on the sign-off power, with each SRAM's
counted access power inside its outline.

3 Clocks
========

The chip needs three clocks, which may be asynchronous to each other, and
returns a fourth. No clock is generated or multiplied on the chip. The clocks
are listed below with the uncertainty that the timing sign-off allows for
jitter and duty-cycle error.

============  =========================  =====================  ==========================================
Clock         Frequency                  Uncertainty            Requirements
============  =========================  =====================  ==========================================
``clk``       117.5 MHz while the link   0.25 ns setup,         running whenever the chip is used, BIST
              carries frames. A lower    0.05 ns hold           included
              ``clk`` is allowed only
              while the link is idle.
``lnk_clk``   50 MHz                     0.25 ns setup,         forwarded by the correlator with the link
                                         0.05 ns hold           data, 50% duty cycle, because data is
                                                                captured on both edges
``spi_sclk``  20 MHz at most             0.25 ns setup,         idle low, running only during a
                                         0.05 ns hold           transaction
``res_clk``   50 MHz                     0.25 ns setup,         output, ``lnk_clk`` forwarded through the
                                         0.05 ns hold           result pads
============  =========================  =====================  ==========================================

The input and output budgets of every port against these clocks are those of
the Jabiru-SCS Interface Specification, section 1. In scan shift ``clk`` runs
at 25 MHz and clocks every scan flop, and ``lnk_clk`` and ``spi_sclk`` are held
low. BIST runs on ``clk`` alone.

4 Reset and mode pins
=====================

``rst_n`` is held low until both supplies and ``clk`` are stable. It resets
every domain at once and is released in the core and link domains through their
synchronizers. The first frame start and the first SPI transaction that the
chip accepts after ``rst_n`` rises are given in the Jabiru-SCS Specification,
section 6.2.

The two test pins select the operating mode as below. Their pads have no pull
resistor, so the board must tie both low, or drive them from the tester.

===================  =============  ===========  ====================================
Mode                 ``test_mode``  ``scan_en``  Use
===================  =============  ===========  ====================================
Functional and BIST  0              0            normal operation, BIST started over
                                                 SPI
Scan shift           1              1            tester only, ``clk`` at 25 MHz
Scan capture         1              0            tester only
===================  =============  ===========  ====================================

``test_mode`` must not change while ``rst_n`` is high. In ``test_mode`` the
reset synchronizers are bypassed and ``rst_n`` reaches every flop directly.

After reset the host sets the chip up over SPI in this order:

1. Write the configuration: GROUP_MODE, GROUP_OVERLAY, DWELL, THRESHOLD,
   OVERLAY0_LO, OVERLAY0_HI, OVERLAY1_LO and OVERLAY1_HI.
2. Write APPLY, so that the configuration becomes active at the next frame
   start.
3. Write RESTART with 0xFF. Reset has already marked every group for a
   restart, and the command keeps the sequence the same as for a later change.
4. Read STATUS, which reads 0xFF01 (APPLY pending and every group
   restarting), and start the link.

Every cell restarts in the first complete frame, and its first result comes 19
frames later, when its first window closes. Steps 2 and 3 should be sent while
the link is idle between frames, so that they take effect at a known frame
start. A later change of configuration repeats steps 1 to 3, with RESTART
naming the groups whose mode, overlay or dwell changes. A core reset
(CTRL.core_reset set and cleared) returns the active configuration to its reset
values, so steps 2 and 3 must follow it. A link reset (CTRL.link_reset) keeps
the configuration.

5 Result port into 10 pF
========================

``res_d``, ``res_valid`` and ``res_clk`` are launched from ``lnk_clk`` and leave
through the same pad type into a board load of 10 pF each. The Liberty of
sg13g2_IOPadOut16mA allows 2.1 pF at the slow corner, although its delay tables
reach 15 pF, so the sign-off configuration lists the outside pins of the result
pads as a board load held to the range of the tables. In the sign-off of the
run ``eco_first`` the pad took 4.0 to 5.1 ns into 10 pF at the slow corner with
derates, and its output transition was 3.75 ns. The clock and data pads track
each other, because they are of one type and see one load.

The port is timed against ``res_clk`` at its pin: the data must be valid 9 ns
before the capturing rising edge and must not change before the launching one
(output delay 0 to 9 ns). The figures below come from the sign-off of
release 1.1.1 (run ``rel_d``, section 12), with extracted parasitics and 5%
OCV, after the clock uncertainty of section 3 (50 ps for hold). They are the
worst of the paths from the result port's registers that sign-off's reports
list.

=========  ==============  ==============  ==========================
Corner     Setup slack     Hold slack      Worst pin (setup, hold)
=========  ==============  ==============  ==========================
slow       6.737 ns        0.728 ns        ``res_d[7]``, ``res_d[1]``
typical    8.324 ns        0.252 ns        ``res_d[7]``, ``res_d[1]``
fast       9.254 ns        0.0208 ns       ``res_d[7]``, ``res_d[1]``
=========  ==============  ==============  ==========================

At the slow corner the worst setup path runs from the ``res_valid`` register
to ``res_d[7]`` through the link reset's mask, the kit AND cells that force
the pins to 0 as soon as CTRL.link_reset is written. The mask's own path from
CTRL.link_reset, an ``spi_sclk`` register, to ``res_d[7]`` is the worst
output setup that sign-off lists, 3.057 ns at the slow corner. That path is
bounded by the constraints' 20 ns maximum delay between ``spi_sclk`` and
``res_clk``, not by the port budget.

The correlator samples on the rising edge of ``res_clk`` that follows the
launching one, so at its pins it sees at least 17 ns of setup. The hold margin
at the fast corner is 20.8 ps above the 50 ps hold uncertainty, the smallest
hold slack of the chip. The ECO puts a buffer or a delay cell ahead of each
result pad that needs one, in a session that loads the fast corner alone,
then times each result port a second time on the extracted layout, as
sign-off does, and puts the next delay cell ahead of a pad whose hold is
under 20 ps. The board must keep each result net, correlator input included,
at or below 10 pF and match the lengths of ``res_clk`` and the data.

At the fast corner the same table read 0.0464 ns of hold at ``res_valid`` in
release 1.1 (run ``release_1_1c``) and 0.0223 ns at ``res_d[1]`` in release
1.0.1. Release 1.0 read 0.0046 ns at ``res_d[3]`` on the cached database and
-0.0127 ns in a build of it from an empty folder (section 12).

6 SPI and registers
===================

The SPI port is a slave in mode 0 at up to 20 MHz. Its transactions are
specified in the Jabiru-SCS Interface Specification, section 4, the register
map in section 5 and the outcome of requests that meet in section 6.

7 Scan and memory BIST
======================

Eight scan chains run from ``lnk_d[i]`` to ``res_d[i]``. In the database of
release 1.1.1 (run ``rel_d``) two chains hold 460 flops and six hold 459. A
simulation of the final netlist (``scripts/scan_sim.sh``) shifted a walking
one, a flush of ones and two loads with a capture between them through every
chain, with no flop or output in error. The tester sets ``test_mode`` and
``scan_en`` high, holds ``rst_n`` high and ``lnk_clk`` and ``spi_sclk`` low,
and shifts on ``clk`` at 25 MHz with the tester budgets of the Jabiru-SCS
Interface Specification, section 1. In ``test_mode`` ``res_clk`` carries
``clk`` and ``res_valid`` is 0. No test pattern set is delivered, and capture
(``scan_en`` low) is not signed off as a timing mode of its own.

Memory BIST tests all twelve macros with March C- in four groups of three, on
``clk``, in the run time given in the Jabiru-SCS Specification, section 11.2.
The host starts it by writing BIST_CTRL with bit 0 set. ``irq`` rises when BIST
ends, and BIST_STATUS can be polled instead. The host then reads BIST_STATUS
bit 2 and BIST_FAIL, and writes BIST_CTRL with bit 1 set to clear done and
``irq``.

BIST may be started while the link runs. The link input is then ignored, and
the results in flight are dropped and counted in CNT_DROPPED. The configuration
is kept, and every cell restarts in the first complete frame after BIST. A host
that needs every result runs BIST before it starts the link.

8 Correlator requirements
=========================

The correlator must meet these rules:

* Send exactly 512 subsums per frame in cell order, with ``lnk_frame`` set on
  cell 0 only, and at most one subsum per ``lnk_clk`` cycle.
* Keep ``lnk_valid`` low in cycles without a subsum.
* Accept every result beat, because the result port has no flow control.
* Pair result beats from the first high cycle of ``res_valid`` after a low
  cycle, low byte first, and discard a single beat followed by a low cycle.
* Read the results of an aligned close in the slot 25 us after the last subsum
  of the frame. In the bench runs ``test=aligned_close`` and
  ``test=aligned_close_l5`` the last result left 20.6 us after the last subsum
  in L1 and 10.6 us in L5 (Jabiru-SCS Specification, section 4).

A damaged frame (short, long or overflowed) restarts every cell in the next
complete frame, and the next results then come 20 frames after the damaged one.
The counters CNT_SHORT, CNT_LONG and CNT_OVERFLOW show which error occurred.

9 Seal ring and fill
====================

The chip GDS (``build/gds/scs_chip.gds``) is the flow's stream of the final
database, finished by ``scripts/gds_finish.py`` with the kit's seal ring on the
die edge and with front-end and metal fill. The bond pads stand 70 um inside
the die edge, and in release 1.1.1 (run ``rel_d``) the pad openings lie
35.73 um from the seal ring, against 25 um in rule Pad.dR. The fill is made in
four parts:

* metal fill on every layer inside the core, from the flow's fill step,
* Activ and GatPoly fill outside the cells and macros, from the kit's fill
  rules,
* Metal1 and Metal2 fill in 5 um squares around the core,
* Metal3 fill in 2 um squares wherever Metal3 is free over cells that hold
  none of it, the standard cells included. It came in with release 1.1,
  whose smaller clock tree left one 800 um window over the spine with
  24.935% of Metal3 without it, against 25%.

The fill of the last two parts is in the GDS only, not in the database,
so the extracted parasitics do not see it. Each square stands at least
1 um from any wire of its layer. The densities that the kit's rules
measured on the GDS of release 1.1.1 (run ``rel_d``,
``scripts/density_check.sh``) are listed below. Every layer lies within
its limits.

=========  =======  ===============
Layer      Density  Limits
=========  =======  ===============
Activ      38.25%   35% to 55%
GatPoly    16.51%   15% at least
Metal1     47.20%   35% to 60%
Metal2     36.95%   35% to 60%
Metal3     44.93%   35% to 60%
Metal4     42.04%   35% to 60%
Metal5     41.57%   35% to 60%
TopMetal1  43.63%   25% to 70%
TopMetal2  36.64%   25% to 70%
=========  =======  ===============

Rule MFil.h also asks for 25% of a metal in any 800 um window. On the GDS of
run ``rel_c``, whose layout is that of ``rel_d``, the thinnest window that
``scripts/density_windows.py`` finds holds 25.56% of Metal3 and 29.82% of
Metal2. In release 1.1 (run ``release_1_1c``) the thinnest Metal3 window
held 25.09%.

10 Open items
=============

Release 1.1.1 is not signed off: its sign-off verdict is SIGNOFF OPEN in the
run ``rel_d`` on the frozen outline of 2,680 by 2,933.28 um, with one
``tool:`` row open (section 12). The items below are open.

===============================  ==================================================
Item                             Figure and cause
===============================  ==================================================
Top routing layer                the sign-off check counts the 30 pad to bond pad
                                 connections on TopMetal2, which every padded chip
                                 has, and an own check of the router's wires
                                 stands in and passes
Extra DRC rule parts             left out of the release run, as sign-off leaves
                                 them out at a release of over 10,000 cells, and
                                 not run on the GDS of release 1.1.1. On the GDS
                                 of ``release_1_1c`` (run ``extra_drc_1_1c``) all
                                 six parts ended with no marker.
Surviving mutants                one in the control set, the first stage of the
                                 core domain's pad-reset synchronizer of the
                                 queue reset stuck at 1, which no behaviour at the
                                 pins can show; the full set has 30 of 30 caught
Outline proposal                 the final report's core for 53% utilization
                                 would leave 171.9 um under the macro columns,
                                 against 180 um, and the frozen outline is kept,
                                 at 51.8% utilization
TM2.bR in release 1.1.1          the two TopMetal2 lines of the core ring lie
                                 3 um apart on the south and north edges, against
                                 5 um, at (1339.92, 347.38) and (1339.92,
                                 2585.90). Sign-off's DRC does not mark it. The
                                 tree lays them 5 um apart from a9f1977.
Layout of the tree               not signed off: the SRAM clock trunk is
                                 built anew from eb1b02f, after the layout of
                                 a9f1977 (run ``rel_e``) missed the hold goal
                                 at a macro input (+0.0021 ns against
                                 +0.020 ns), and no sign-off run of the new
                                 layout has ended
===============================  ==================================================

Every other item of sign-off passes in ``rel_d``: setup and hold in every
mode at every corner, port skew, clock slew, slew, capacitance and fanout,
clock-domain crossings, power, drop, DRC with the kit's main and density
rules, LVS, the views rebuilt from the commit and the power goals of
release 1.1. The hold goal of release 1.1 (+0.020 ns) is met by 0.8 ps, at
the output hold of ``res_d[1]`` at the fast corner. The power of the cells
that fix hold, the fifth target of release 1.1, is met at 0.371 mW against
the 0.572 mW of release 1.0.1 (``make power-split`` on ``rel_c``). The
figures of the other sections come from the run that each names. The pad
positions and the committed LEF and SDC views are those of the database of
``rel_d``, and the committed Liberty views those of run ``trunk_b`` of
75604be, whose LEF, SDC and pad order equal those of ``rel_d`` (section 11).

11 Hand-off views
=================

``make views`` builds the views below from the final database, after the GDS
stage, into ``build/views/``. The LEF, Liberty and SDC views are also copied
into ``views/``, and sign-off compares those copies with the ones just built.
The netlists, the parasitics and the GDS are never committed.
``build/views/SHA256SUMS`` holds a checksum of every view, the GDS included.

========================================  ==================================================
File                                      Content
========================================  ==================================================
``build/gds/scs_chip.gds``                layout with seal ring and fill
``scs_chip.lef``                          abstract: outline, bond pads as pins on
                                          TopMetal2, every layer obstructed
``scs_chip_slow_1p08V_125C.lib``          timing model of the ports at each corner, from
``scs_chip_typ_1p20V_25C.lib``            the func constraints without the board drivers
``scs_chip_fast_1p32V_m40C.lib``
``scs_chip.v``                            netlist with pads and macros, without fillers,
                                          corners, bond pads or antenna diodes
``scs_chip.pg.v``                         the same with supply connections
``scs_chip_slow_1p08V_125C.spef``         parasitics, capacitance scaled by 1.12, 1.0
``scs_chip_typ_1p20V_25C.spef``           and 0.88 as sign-off scales them
``scs_chip_fast_1p32V_m40C.spef``
``scs_chip_func.sdc``                     constraints of each timing mode, resolved and
``scs_chip_shift.sdc``                    with propagated clocks
``scs_chip_bist.sdc``
``pad_order.rst``                         the Jabiru-SCS Pad Order, also copied into doc/
========================================  ==================================================

Each timing model is written in an OpenROAD session that loads only the
libraries of its corner, because with two corners loaded the fast model takes
delays from the slow one. The models cover the func mode. In them ``res_clk`` is
an output timed from ``lnk_clk`` like the result data, because as a generated
clock on its own port it would be modelled against itself. The parasitics of
the run ``eco_first`` equal those of its sign-off run, apart from the path
divider character. Views built from a database that is not signed off carry its
open items.

12 Releases
===========

No release follows 1.1.1 yet. The tree lays the core ring 5 um apart (run
record "Core ring spacing") and builds the SRAM clock trunk as a chain up
the spine (run record "SRAM clock trunk"); its layout is not signed off, and
the Liberty views in ``views/`` are those built from it in run ``trunk_b``
of 75604be, whose sign-off had not ended when they were committed. Every
release below breaks the kit's recommended rule TM2.bR along the core ring.

Release 1.1.1 is release 1.1 with the queue resets repaired. Each CTRL reset
bit and BIST running reach each domain through a synchronizer that takes
them as data, the queue pointers are cleared by a handshake once both sides
have stopped, and CNT_DROPPED counts a queue reset once, from where each
result is. A link reset masks ``res_valid`` as it is written, and each
``res_d`` bit behind the masked ``res_valid``, through kit AND cells. The
design was laid out again on the flow of release 1.1. Release 1.1.1 is
commit 311be4d, built from nothing but its commit. On a clean clone of it
with an empty build folder, ``SIGNOFF_RECORD=1 make signoff NUM_CORES=8``
ran once, whole (run ``rel_d``, 2026-12-24), and ended with SIGNOFF OPEN,
only the ``routing`` item open on its ``tool:`` row. The views that it built
equal the committed ones. Its layout equals, byte for byte, that of run
``rel_c`` of commit fb91191, whose ``make signoff`` took 2 h 8 min from an
empty folder. Against release 1.1 the power at the aligned close fell from
56.5 to 56.24 mW and the clock power from 6.8 to 6.52 mW, and the cells that
fix hold cost 0.371 mW against 0.483 mW. The result port's hold at the fast
corner fell from 46.4 to 20.8 ps. The views and figures of this document are
those of this database.

Release 1.1 recovers power at the function, speed, outline and pads of
release 1.0.1. Release 1.1 is commit 764ea7e, built from nothing but its
commit. On a clean clone of it with an empty build folder,
``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` ran once, whole (run
``release_1_1c``, 2026-12-23, 2 h 29 min), and ended with SIGNOFF OPEN,
only the ``routing`` item open on its ``tool:`` row.
The views that it built equal the committed ones. Against release 1.0.1
its power at the aligned close fell from 64.2 to 56.5 mW and its clock
power from 14.3 to 6.8 mW, and the cells that fix hold cost 0.483 mW against
0.572 mW. Its netlist fails the reset sweep of the queue resets (run record
"Reset writes swept across clock edges", run ``sweep_r11``). The earlier
release runs of 1.1 (``release_1_1`` and ``rerun_1_1``) are recorded in the
run record "Releases".

Release 1.0.1 is commit e16eafd, built from nothing but its commit. On a
clean clone of it with an empty build folder, ``SIGNOFF_RECORD=1 make signoff
NUM_CORES=8`` ran once, whole (run ``release_1_0_1``, 2026-12-22, 2 h 9 min),
and ended with SIGNOFF OPEN (29 checks passed, ``routing`` open on its
``tool:`` row) and with all nine of the project's own checks passing. The
views that it built equal the committed ones.

Release 1.0 is the database of the run ``eco_release`` with the views of
commit 6f43b98. On a clean tree of that commit, ``SIGNOFF_RECORD=1 make
signoff NUM_CORES=8`` ran once, whole, and ended with SIGNOFF OPEN (29 checks
passed, ``routing`` open on its ``tool:`` row) and with all nine of the
project's own checks passing. The run is recorded in "Release run of the
closure changes".

Release 1.0 does not rebuild from its own checkout. Its figures here are
those of the database that the cache held, whose stages from synthesis to
routing were not run for the release and were in part made with another core
count. ``make signoff NUM_CORES=8`` on a clean clone of e7482a1 with an empty
build folder (run ``rebuild_1_0``, 2026-12-21, 4 h 23 min) gave SIGNOFF FAIL:
the output hold of ``res_d[3]`` at the fast corner was -0.0127 ns in ``func``
and ``bist``, and the three committed Liberty views differed from those built
(118 to 120 entries each; the slow ``clk`` arc's ``cell_rise`` 1.199 ns
committed, 1.295 ns built), beside the open ``tool:`` row. Setup was
+0.352 ns, power 64.21 mW, drop 0.41% on VDD, and DRC and LVS passed. An
integrator should not use the timing figures of sections 5 and 11 of release
1.0 for a build from its sources.
