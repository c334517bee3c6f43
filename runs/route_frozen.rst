===============================
First run at the frozen outline
===============================

Run ``route_frozen`` took the design from synthesis to a routed, filled and
sealed GDS on the frozen outline (2,680 um x 2,933.28 um), and ``eco_frozen``
is its ECO. Both were made by ``make final``, ``make eco`` and ``make gds`` at
``NUM_CORES=8``. The flow, constraints and RTL of commit a573896 rebuild it.
The whole sign-off run on the final database, with the configuration of commit
420a176, is reported below as ``eco_frozen``. The run took 1 h 35 min from
synthesis to the routed database and 1 h 5 min for the two ECO rounds and the
port hold session.

1 What changed against the first full pass
==========================================

The changes below went into this run, each for one class of sign-off miss of
``eco_first``.

======================================  ====================================================
Change                                  Cause it addresses
======================================  ====================================================
Outline 2,680 x 2,933.28 um, channels   the frozen outline, with the added height where
330 um, south band 221 um               the congestion map of ``route_first`` asked for it
Estimates fitted to the kit's           the flow read 0.63 ns better than sign-off (run
extraction, capacitance 1.12 / 0.88,    record "Timing correlation between flow and
vias 20 ohm; ECO SPEF scaled per        sign-off")
corner
Delay cells ahead of early clock        registers of the 40 gated branches arrived 0.5 to
gates (``clock_balance.tcl``)           1.1 ns ahead of the ungated ones
Two ECO rounds, each on a fresh         the ECO's buffers were sized on nets without
extraction                              parasitics
Fast-corner session for the result      the two-corner repair left the result port out
port hold
Tester inputs 5 to 10 ns after the      shift hold at the link data pins
edge in shift
Combiner and merge registers as wide    the ``rtl`` check
as their values
Denser Metal1 and Metal2 fill           Metal2 density and the fill rules
======================================  ====================================================

2 Placement and global route
============================

The global route had no overflow, with 18.5% of Metal2 and 17.8% of Metal3
in use. The congestion map below is that of the global route. The spine
between the middle macro pairs, where the combiner sits, carries the most
wires, and the two 330 um channels carry their macros' buses without
overflow. The south band is used little.

.. image:: groute_frozen_congestion.png
   :width: 480

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Metal2          517776         95610           18.47%             0 /  0 /  0
   Metal3          911815        161958           17.76%             0 /  0 /  0
   Total          3459248        370700           10.72%             0 /  0 /  0

3 Clock tree
============

``clock_balance.tcl`` measured a delay of 0.623 ns for a
``sg13g2_dlygate4sd3_1``, 0.231 ns for a ``sg13g2_dlygate4sd1_1`` and
0.111 ns for a ``sg13g2_buf_2`` ahead of a gate, and put 107 cells ahead of the
40 clock gates. Every gated branch came within 0.08 ns of the mean of the
ungated registers. The table below compares the tree stage of this run with
that of ``route_first``, both on estimated parasitics at the slow corner.

====================================  ===================  ===================
Item (``4_clock.rpt``)                ``route_first``      ``route_frozen``
====================================  ===================  ===================
core registers, min to max arrival    2.33 to 3.75 ns      3.00 to 3.65 ns
core registers, spread                1.42 ns              0.65 ns
gated branches against ungated        0.5 to 1.1 ns early  within 0.08 ns
cells added by the repair             about 1,500          798
SRAM clock pins, lead over registers  0.23 to 1.04 ns      0.22 to 0.64 ns
====================================  ===================  ===================

The figures of ``route_first`` are those of its run record "First routed run
and its sign-off" and of ``make final-report`` on ``eco_first``.

4 Timing before routing
=======================

The global route stage found 29 setup endpoints at up to -1.035 ns on the
calibrated estimates and repaired them to +0.016 ns. Detailed routing started
at a worst slack of 0.00 ns on those estimates. The first extraction of the
routed database, scaled as sign-off scales it, read a worst setup slack of
-0.00 ns, so the estimate and the extraction agreed within a few picoseconds.

5 ECO
=====

The ECO ran two rounds and the fast-corner session for the result port.

.. code-block:: text

   round 1: worst slack max -0.00
   round 1: eco: 4 clock nets split
   round 1: [INFO RSZ-0038] Inserted 16 buffers in 65 nets.
   round 1: [INFO RSZ-0032] Inserted 130 hold buffers.
   round 1: eco: 820 nets routed again
   round 2: worst slack max 0.18
   round 2: [INFO RSZ-0034] Found 38 slew violations.
   round 2: [INFO RSZ-0036] Found 22 capacitance violations.
   round 2: [INFO RSZ-0038] Inserted 9 buffers in 62 nets.
   round 2: [INFO RSZ-0032] Inserted 9 hold buffers.
   round 2: eco: 86 nets routed again
   port:    worst slack min 0.01
   port:    eco: res_valid hold 0.143 ns with sg13g2_buf_1 ahead of its pad
   port:    eco: 8 nets routed again

The first attempt of round 2 stopped at a clock net of 17 loads that round 1
had split into 8 and 9; the copy for the second split took the name of the
first. Nets are now split into groups of at most eight under free names, and
the ECO was run again from round 1. Every routing ended with no router
violation and no antenna violation.

.. image:: route_frozen.png
   :width: 480

The picture leaves out the supply grid and the fill.

6 Sign-off
==========

The whole sign-off run on the final database of ``eco_frozen`` is compared
below with that of ``eco_first``, item by item.

=====================================  ==========================  ==========================
Item                                   ``eco_first``               ``eco_frozen``
=====================================  ==========================  ==========================
setup, func and bist, slow             -0.557 ns, 13 endpoints     +0.159 ns
hold, func and bist                    met                         met
output hold, ``res_valid``, fast       -0.012 ns                   met
hold, shift                            -1.083 ns, 8 endpoints      -0.065 ns, 2 endpoints, fast
slew, slow corner                      135 pins                    44 pins
capacitance, slow corner               44 pins                     20 pins
fanout                                 3 signal pins               none
port skew, ``lnk_clk``                 0.658 ns                    0.618 ns
clock slew, typical                    349 ps, 21 pins             439 ps, 10 pins
``rtl``                                274 registers differ        pass
IR drop, VDD and VSS                   0.38%, 0.31%                0.44%, 0.40%
power, aligned close                   54.4 mW                     67.1 mW
Metal2 density                         30.1%                       29.6%
=====================================  ==========================  ==========================

The power of ``eco_frozen`` counts the SRAM accesses through
``power.macro_mw`` (run record "Power integrity at the aligned close"), which
adds about 12.5 mW against ``eco_first``. The remaining items are the
following.

* Shift hold. Two scan inputs miss hold at the fast corner by up to 65 ps,
  from ``u_subsum_fifo`` ``g_frame_rd_sync[1]`` to ``u_record``
  ``check_pending[0]`` SCD. The ECO repairs hold in the ``func`` mode, where
  ``scan_en`` is held at 0, so its edits were not checked in shift. The timed
  scan simulation at the fast corner (``make scan-sim``) fails from exactly
  that flop (chain 0, flop 74) and passes at the slow corner. The next ECO
  round repairs hold in the flow's own mode, where ``scan_en`` is free.
* Slew and capacitance. The second round found 38 slew and 22 capacitance
  misses on the first round's extraction and repaired them, but the new wires
  were routed longer than estimated, and sign-off still finds 44 and 20. Most
  are SRAM input pins just above their 0.595 ns limit. The worst are the
  ``A_BM[15]`` pins of ``u_hist0`` to ``u_hist2`` (2.27 ns), on the mask net
  that all five history macros share. A third round is the next step.
* Port skew and clock slew. The falling-edge link registers hang below an
  inverter on their own subtree (0.618 ns from the mean), and one gate of
  ``u_acc1`` drives its 10 registers unbuffered (439 ps at typical). Both are
  addressed by the rebuilt clock structure, which is measured at the tree stage
  only (run record "Clock structure at the tree stage").
* Density. The platform's ``config.mk`` sets ``FILL_CONFIG`` after the
  design's settings, so the fill of this run used the platform's rules. The
  Makefile now gives the project's rules on the command line.
* ``routing:top_layer`` stays a limitation of the command, which still counts
  the 30 ports on the bond pads.
* DRC had not finished when this record was written: three of its extra rule
  parts were still running. The parts that had finished are listed in the
  table below. LVS passes (27 of 27).

The rule parts of the DRC and their markers, read from the check's report
databases at 21:50, are given below.

=================  ========  ============================================
Rule part          Markers   Rules
=================  ========  ============================================
back end, main     639       Pad.fR on Metal2 to TopMetal2 at the bond
                             pads, which the check notes and does not count
front end          0
wells              0
density            11        M2Fil.h 6, M1Fil.h 3, M2.j 1, M3Fil.h 1
extra 1, 2, 5      0
extra 0, 3, 4      \-        still running
=================  ========  ============================================


The project's own checks on the same database gave the results below.

=========================================  ===============================================
Check                                      Result
=========================================  ===============================================
SRAM access power (``sram_power.py``)      pass, 50.2 mW of core power with the accesses
                                           counted, against 37.7 mW as priced from the
                                           enables
Electromigration (``em_check.py``)         pass, worst 42.6% of the LEF limit at 1.25
                                           times the load (VDD Metal1 rail)
Scan shift, untimed and slow corner        pass, 8 chains
Scan shift, fast corner                    fail from chain 0 flop 74 (shift hold miss)
Memory BIST, slow and fast corners         pass, stuck bit on ``u_acc2`` flagged alone
BIST power (``bist_power.sh``)             pass, 37.6 mW as sign-off prices it (52.3 mW
                                           with the SRAM accesses counted) against
                                           67.1 mW, given by hand
Four-state reset check                     pass
Top-layer check of the router's wires      pass, 39,800 nets, none above Metal5
Final report (``make final-report``)       fail on 3 SRAM leads (``u_fifo`` A_CLK -0.132 ns,
                                           ``u_acc2`` 0.077 ns, ``u_acc4`` 0.240 ns) and
                                           on the missing clock power, utilization
                                           52.8% passes
=========================================  ===============================================

At the slow corner on the extracted parasitics, the core registers arrive
from 2.137 to 3.458 ns (1.321 ns), against 0.65 ns on the estimates of the
tree stage. The difference was not traced in this run; the clock nets' routes
and the ECO's clock splits are the first suspects. The final layout holds
1,228 hold buffers (``eco_first``: 1,791) and 1,263 clock buffers, inverters
and delay cells (53,024 um2). Utilization is 52.8%.
