==================================
Release run of the closure changes
==================================

Run ``eco_release`` is the ECO of the routed database of ``route_closure``
(section 1 of "Closure run with the rebuilt clock structure") with the ECO
script of commit 3558524: three extraction and repair rounds and the
fast-corner session for the result port, then the platform's filler, metal
fill, final report and GDS stream. ``make eco``, ``make gds`` and
``make views-build VIEWS_RUN=eco_release`` built it at ``NUM_CORES=8``; the
stages from synthesis to the routed database were not run again, because
their inputs had not changed. The views of this database were committed as
6f43b98, and ``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` then ran once,
whole, on a clean tree of that commit (``git clean -xdf``, with ``build/``
linked to the cache that holds the stage databases).

Correction: this database does not rebuild
-------------------------------------------

The figures of this record are those of the database that the cache held.
Its stages from synthesis to the routed database of ``route_closure`` were
not run for the release, and the base variant's results from synthesis to
global placement had been made by a run with another core count, which the
stage keys did not hold. Run ``rebuild_1_0``, ``make signoff NUM_CORES=8`` on
a clean clone of e7482a1 with an empty ``build/`` folder, from 09:05 to 13:28
on 2026-12-21 (4 h 23 min), gave:

=========================  ===============================  ==============================
Item                       ``eco_release`` (cached)         ``rebuild_1_0`` (empty build)
=========================  ===============================  ==============================
Verdict                    SIGNOFF OPEN                     SIGNOFF FAIL
``slack``                  pass, hold +0.0046 ns            output hold of ``res_d[3]``,
                           (``res_d[3]``, fast)             fast, -0.0127 ns in ``func``
                                                            and ``bist`` (1 of 11 endpoints)
``rebuilt``                pass                             3 Liberty views differ, 118 to
                                                            120 entries each (slow ``clk``
                                                            ``cell_rise`` 1.199 committed,
                                                            1.295 ns built)
``routing:top_layer``      open, ``tool:`` row              open, ``tool:`` row
Setup, slow                +0.236 ns                        +0.352 ns
Power, clock power         64.23 mW, 14.28 mW               64.21 mW, 14.26 mW
IR drop VDD                0.41%                            0.41%
``drc``, ``lvs``           pass, 27 of 27                   pass, 27 of 27
``make signoff`` steps     9 of 9                           8 of 9 (sign-off failed)
Cells at synthesis         31,264                           31,264
First ECO round            0.26 ns worst setup, 35          0.36 ns, 37 buffers on 79
                           buffers, 12 hold buffers, 210    nets, 15 hold buffers, 499
                           nets routed again                nets routed again
=========================  ===============================  ==============================

The builds diverge from placement on. The port session read ``res_d[3]`` at
+0.056 ns after its repair in ``rebuild_1_0``, where sign-off read -0.013 ns
on the same database: the session and sign-off disagree by about 69 ps at
the fast corner, which its aim of 0.05 ns does not cover. In this run the
same gap left +4.6 ps.

1 What changed against ``eco_closure``
======================================

======================================  ====================================================
Change                                  Cause it addresses
======================================  ====================================================
A 16x buffer beside each clock mux      port skew in ``shift``: the link clock mux, a
output with more than one load          ``sg13g2_mux2_1``, drove four clock roots over
(``eco.tcl``, commit 3558524)           850 um of wire, 0.85 ns of slew and 0.81 ns of
                                        delay at the slow corner
Placement estimates before the SPEF     output hold of ``res_valid``: the new pad
in the port session (c80a05f)           buffers' nets had no parasitics
A buffer beside each register output    the capacitance miss at ``u_hist4``
over its capacitance limit, and three   ``rdata[36]``, which ``repair_design`` left
ECO rounds (c80a05f)
Sign-off's extra DRC rule parts left    parts 0 and 4 had not ended after 90 minutes
out (``[decks] extra_rules = false``)   on ``eco_closure``; a release of over 10,000
                                        cells leaves them out
Own checks beside the sign-off command  time of ``make signoff``
(``scripts/signoff.sh``)
======================================  ====================================================

The cause of the port skew was read from the clock path of ``fall_valid`` in
``shift`` at the slow corner on the database of ``eco_closure`` with
sign-off's SPEF:

.. code-block:: text

   0.496   22.031 v clkbuf_leaf_5_clk_in/X (sg13g2_buf_16)
   0.812   22.843 v u_core/u_link_clock_mux/u_cell/X (sg13g2_mux2_1)   fanout 4, 0.165 pF, slew 0.851
   0.441   23.284 v link_capture_clk/X (sg13g2_buf_8)
   0.094   23.378 ^ link_capture_fall_6/Y (sg13g2_inv_4)

The mux output reaches the link capture root (x = 669 um), the link-side tap
of the FIFO macro (x = 576 um), the link register tree (x = 1,144 um) and the
``res_clk`` pad tree (x = 1,421 um) from x = 1,288 um. With a
``sg13g2_buf_16`` beside the mux, the same path timed 0.655 ns earlier at
the slow corner before routing (mux 0.279 ns, buffer 0.141 ns, link capture
root 0.182 ns). In ``func`` the whole ``lnk_clk`` tree moves by the same
amount, and the result port's data and ``res_clk`` move together.

The first form of the change disconnected the mux from its extracted net,
and ``repair_design`` then stopped at once with EST-0104 (inconsistent
parasitics); the committed form uses ``insert_buffer``, which keeps the
parasitics consistent.

2 ECO
=====

The ECO took 1 h 12 min from its start to the streamed GDS (round 1: 22 min,
round 2: 20 min, round 3: 11 min, port session: 11 min). The repair counts
are taken against 20% margins, so they include nets within their limits.
Every routing ended with no router violation and no antenna violation.

.. code-block:: text

   round 1: worst slack max 0.26
   round 1: eco: 1 clock mux outputs buffered
   round 1: [INFO RSZ-0034] Found 31 slew violations.
   round 1: [INFO RSZ-0035] Found 8 fanout violations.
   round 1: [INFO RSZ-0036] Found 43 capacitance violations.
   round 1: [INFO RSZ-0038] Inserted 35 buffers in 79 nets.
   round 1: eco: 11 SRAM inputs buffered at their pins
   round 1: eco: 2 drivers over their capacitance limit buffered
   round 1: [INFO RSZ-0032] Inserted 12 hold buffers.
   round 1: eco: 210 nets routed again
   round 2: worst slack max 0.24
   round 2: [INFO RSZ-0038] Inserted 5 buffers in 60 nets.
   round 2: eco: 5 SRAM inputs buffered at their pins
   round 2: [INFO RSZ-0033] No hold violations found.
   round 2: eco: 46 nets routed again
   round 3: [INFO RSZ-0038] Inserted 2 buffers in 57 nets.
   round 3: [INFO RSZ-0032] Inserted 2 hold buffers.
   round 3: eco: 23 nets routed again
   port:    worst slack min -0.06
   port:    eco: res_valid hold 0.077 ns with sg13g2_buf_1 ahead of its pad
   port:    eco: 16 nets routed again

The rounds time the flow's mode with both corners loaded. Their worst hold
figure (-3.83 ns in round 1) is the result port, where the forwarded
``res_clk`` brings its slow latency into the fast check; the port is left to
the fast-corner session, which put a ``sg13g2_buf_1`` ahead of eight result
pads and a ``sg13g2_dlygate4sd1_1`` ahead of two of them.

The GDS stage (seal ring, fill and the kit's density rules) took 29 minutes
and passed, Metal2 at 36.87%. Of the views, only the three Liberty models
changed; the LEF, the SDC of each mode and the pad positions are those of
``eco_closure``.

.. image:: route_release.png
   :width: 480

The picture leaves out the supply grid and the fill.

3 Sign-off
==========

``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` ran from 06:21 to 08:02. Every
flow stage found its inputs unchanged and kept its database, the views were
up to date, and ``scripts/signoff.sh`` then ran ``signoff run
signoff/scs_chip.toml -j 11 --record`` with the scan, reset, BIST and
top-layer checks beside it, and the power, electromigration, BIST power and
final-report checks after it. The command's verdict:

.. code-block:: text

   SIGNOFF OPEN scs_chip (not signed off): 29 passed; open: routing;
   not applicable: frozen, levels, faults, record
   figures: ... power_mw=64.226 period_ns=8.51 setup_slack_ns=0.23631
            hold_slack_ns=0.004577 timed_endpoints=31441 ...

The one open item is ``routing:top_layer``, a ``tool:`` row of the pending
list (section 4). ``record`` is not applicable because this run wrote
``runs/signoff.csv`` afresh. The table below compares the items of the last
three sign-off runs.

=====================================  ==================  ==================  ==================
Item                                   ``eco_frozen``      ``eco_closure``     ``eco_release``
=====================================  ==================  ==================  ==================
setup, func and bist, slow             +0.159 ns           +0.238 ns           +0.236 ns
hold, every mode, fast                 -0.065 ns (shift)   -0.0017 ns (port)   +0.0046 ns
hold, shift, fast                      -0.065 ns           +0.077 ns           +0.080 ns
slew, capacitance, fanout misses       44, 20, 0           0, 1, 0             0, 0, 0
port skew, ``func`` (``lnk_clk``)      0.618 ns            met                 0.322 ns (0.6)
port skew, ``shift``                   met                 1.258 ns            0.657 ns (1.2)
clock slew, typical                    439 ps              met                 122 ps (150)
IR drop, VDD and VSS                   0.44%, 0.40%        0.41%, 0.34%        0.41%, 0.34%
power, aligned close                   \-                  \-                  64.23 mW
DRC                                    Pad.fR only         not seen whole      pass
LVS                                    pass                pass, 27 of 27      pass, 27 of 27
=====================================  ==================  ==================  ==================

Worst paths at the release, from sign-off's reports:

.. code-block:: text

   setup  func slow  +0.2363  u_core/u_acc4/sum[22]  ->  u_core/u_acc4/best_value[12]
   hold   func fast  +0.0046  u_core/u_result_port/res_d[3]  ->  res_d[3]
   hold   func fast  +0.0090  u_core/u_result_port/res_valid  ->  res_valid
   port skew shift slow  0.657 ns  u_link_rx/fall_valid CLK at 2.969 ns, mean 2.311 ns
   drop   VDD  4.39 mV (0.41%) at clkbuf_leaf_6_clk_in (1827.6, 2015.25)
   drop   VSS  3.67 mV (0.34%) at clock_delay13843 (1875.54, 2374.14)

The worst hold is the result port at the fast corner, 4.6 ps above zero with
the 50 ps hold uncertainty already taken. DRC ran the kit's main rules and
its density rules (591 rules); the back-end rules gave only the Pad.fR
markers of the kit's bond pads against its I/O cells (639 markers), which
the check notes and does not count. The extra rule parts were left out
(section 1). The rule parts and their markers, read from the check's report
databases:

=================  ========  ============================================
Rule part          Markers   Rules
=================  ========  ============================================
front end          0
wells              0
density            0
back end, main     639       Pad.fR on Metal2 to TopMetal2 at the kit's
                             bond pads, noted and not counted
extra 0 to 5       \-        left out
=================  ========  ============================================

The project's own checks gave the results below, all on the same database
and the files of this sign-off run.

=========================================  ===============================================
Check                                      Result
=========================================  ===============================================
SRAM access power (``sram_power.py``)      pass: core 34.857 mW as signed off, 47.401 mW
                                           with the counted accesses; the committed
                                           ``power.macro_mw`` equals the counted
                                           difference
Electromigration (``em_check.py``)         pass: worst 38.7% of the LEF DC limit at 1.25
                                           times the load (VDD Metal1 rail); 319,408 VDD
                                           and 307,891 VSS segments and vias judged
Density (``density_check.sh``, GDS stage)  pass: Metal2 36.87%, every layer in bounds
Scan shift, untimed                        pass: 8 chains of 457 (seven) and 456 flops,
                                           walking one, flush, load, capture and unload
Four-state reset check                     pass
Memory BIST, slow and fast corners         pass: March C- on 12 macros in 4 groups, and
                                           the stuck read bit on ``u_acc2`` is flagged on
                                           ``u_acc2`` alone
BIST power (``bist_power.sh``)             pass: 35.09 mW as sign-off prices it, 49.79 mW
                                           with the SRAM accesses counted, against
                                           64.23 mW for the aligned close
Top-layer check of the router's wires      pass: 39,726 signal nets, none above Metal5
Final report (``make final-report``)       pass: utilization 52.6%, 869 hold buffers,
                                           1,127 clock cells (45,589 um2), clock power
                                           14.28 mW of 64.23 mW
=========================================  ===============================================

At the slow corner the SRAM clock pins lead their registers by 0.572 to
1.075 ns, and every read, write and hold slack of their ports is positive,
worst +0.192 ns (input hold of ``u_acc0``); at the fast corner the worst is
+0.082 ns (``u_hist0``). The drop maps below were written by
``scripts/drop_map.py`` from this run's ``ir`` files, in the same form as
those of "Power integrity at the aligned close".

.. image:: route_release_drop_vdd.png
   :width: 400

.. image:: route_release_drop_vss.png
   :width: 400

4 Open and not run
==================

* The extra DRC rule parts, left out by ``[decks] extra_rules = false``. On
  ``eco_closure`` parts 1, 2, 3 and 5 gave no marker. Parts 0 and 4 (part 4
  holds the latch-up rules LU.c and LU.c1) were started again by hand on the
  GDS of ``eco_closure`` at 04:09, flat on one thread each as sign-off runs
  them, and had not ended after four hours, when this record was written.
* The timed scan shift simulations (``make scan-sim``, slow and fast corners)
  are not part of ``make signoff``. They were run after it on the same
  database, with the delays of its own extraction, and passed at both
  corners: 8 chains of 457 (seven) and 456 flops, walking one, flush, load,
  capture and unload; ``res_d`` settles at most 9.161 ns (slow) and
  3.937 ns (fast) after the rising edge of ``clk`` in shift.
* ``routing:top_layer`` stays open as a limitation of the command: it counts
  the 30 signal ports on the bond pads (TopMetal2) as nets above Metal5.
  Tried again in this run with ``signoff`` 1.6d; ``scripts/top_layer_check.py``
  stands in and passes.
