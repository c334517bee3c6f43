============================================
Timing correlation between flow and sign-off
============================================

The first routed run ``route_first`` passed the flow's own timing and then
missed setup by 0.828 ns in sign-off. Its ECO ``eco_first`` read the flow's
extraction at -0.20 ns on the path that sign-off had at -0.83 ns, aimed 0.65 ns
above zero to cover that, and still ended at -0.557 ns. This record takes the
worst paths of both runs apart, stage by stage, under every parasitic view the
flow and sign-off use, names each source of the difference with its size, and
calibrates the flow's estimates against sign-off's extraction.

1 Paths and views
=================

Two paths were followed. Path A is the worst setup path of sign-off on
``eco_first`` (``func``, slow corner), from ``u_core/u_history/row[72]`` to
``u_core/u_combiner/i_sum[1][3]``. Path B is the worst path of ``route_first``,
from ``u_core/u_sequencer/token[171]`` to the ``A_MEN`` pin of the ``u_acc1``
SRAM, whose clock comes from an SRAM clock tap.

Every figure comes from ``report_checks -from -to -format
full_clock_expanded`` in fresh OpenROAD sessions on the stored databases,
with no placement or repair in between. The stage databases of
``route_first`` (``3_place``, ``4_cts``, ``5_1_grt``, ``5_2_route``) were
timed as the flow times them, with both corners loaded and the stage's SDC.
The final database of ``eco_first`` was timed as sign-off times it, from the
flat copy that sign-off exports, with one corner and the ``func``
constraints read from ``flow/sdc/scs_chip.sdc``. That session gives sign-off's
own figure for path A to the picosecond (-0.5570 ns). Estimates were made
with ``estimate_parasitics -placement`` at placement and after the tree, and
``-global_routing`` at global route, once with the platform's ``setRC.tcl``,
once with ``flow/tcl/rc.tcl`` and once with the values proposed in section 4.

The extracted views compare exactly. On all 39,963 nets of ``eco_first`` the
extraction of the flow's final report and sign-off's SPEF have the same
resistances, and every capacitance differs by the factor 1.12 of sign-off's
``*C_UNIT 1.12 PF`` line. The ECO's ``5_4_eco.spef``, extracted from the
``route_first`` database before fill and before the ECO's edits, has
sign-off's resistances on 37,264 of the 39,716 nets that both files hold,
and its capacitances times 1.12 agree within 1% on 29,723 of them (median
ratio 1.000). Sign-off's ``route_first`` figure was therefore rebuilt from
``5_4_eco.spef`` with its unit line changed to 1.12.

.. code-block:: text

   eco log, route_first database, 5_4_eco.spef for both corners
     worst slack max -0.20
   path B, route_first 5_2_route, same session
     5_4_eco.spef  (*C_UNIT 1 PF)        -0.2068 slack (VIOLATED)
     same file     (*C_UNIT 1.12 PF)     -0.8350 slack (VIOLATED)
   sign-off, route_first, worst path     -0.828

2 The gap on the worst path
===========================

The table below splits path A on the final database of ``eco_first`` into
its stages under each view (ns). Launch and capture are the clock arrivals at
the two flops, and the derate column is the slack that the 5% early and late
derates cost on that view.

==========================================  ======  ======  =======  =====  =====  ======  ======
View (``eco_first`` final database)         Launch  Data    Capture  CRPR   Setup  Slack   Derate
==========================================  ======  ======  =======  =====  =====  ======  ======
placement estimate, platform values         3.002   6.839   2.372    0.169  0.364  +0.596  0.453
placement estimate, ``rc.tcl``              3.138   7.248   2.477    0.177  0.365  +0.163  0.477
placement estimate, proposed values         2.973   7.919   2.412    0.173  0.366  -0.413  0.501
extraction, ``*C_UNIT 1`` (old ECO)         2.879   7.363   2.137    0.149  0.363  -0.059  0.480
sign-off SPEF, ``*C_UNIT 1.12``             2.981   7.831   2.205    0.154  0.364  -0.557  0.505
==========================================  ======  ======  =======  =====  =====  ======  ======

Sign-off's report of path A shows where the data time goes:

.. code-block:: text

     2.9810 ^ u_core/u_history/row[72]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   8  0.2361  1.4864  1.3418  5.2509 ^ fanout13555/X (sg13g2_buf_1)
    10.8119   data arrival time
    10.7152 ^ u_core/u_combiner/i_sum[1][3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    -0.2500   clock uncertainty
     0.1540   clock reconvergence pessimism
    -0.3643   library setup time
    -0.5570   slack (VIOLATED)

``fanout13555`` is a ``sg13g2_buf_1`` that ``repair_design`` added in the
ECO while the new nets had no parasitics (EST-0027). It drives 236 fF with a
1.49 ns slew, and it alone turned path A from +0.557 ns on ``route_first`` to
-0.557 ns on ``eco_first`` (the data path grew by 1.11 ns). This is a fault of
the ECO's repair rather than of correlation, and the second ECO round, which
times the first round's nets extracted, is meant to catch it.

The next table gives the slack of both paths on the stage databases of
``route_first`` (ns). Clocks are ideal at placement.

===================================  ==========  ==========  ==========  ==========  ==========  ==========
Stage and parasitics                 A platform  A rc.tcl    A proposed  B platform  B rc.tcl    B proposed
===================================  ==========  ==========  ==========  ==========  ==========  ==========
``3_place``, placement estimate      +1.853      +1.512      +0.968      +3.673      +3.369      +2.837
``4_cts``, placement estimate        +1.375      +1.010      +0.565      +2.196      +1.837      +1.428
``5_1_grt``, global-route estimate   +0.843      +0.359      +0.452      +0.442      -0.211      -0.547
``5_2_route``, extraction x1         +0.960      \-          \-          -0.207      \-          \-
``5_2_route``, extraction x1.12      +0.557      \-          \-          -0.835      \-          \-
===================================  ==========  ==========  ==========  ==========  ==========  ==========

3 Sources and sizes
===================

The table below sizes each source (ns of slack). Path A is read on the final
database of ``eco_first``, from the placement estimate with platform values
(+0.596) to sign-off (-0.557). Path B is read on ``route_first``, from the
global-route estimate with platform values (+0.442) to the extraction at 1.12
(-0.835). A positive figure is optimism of the flow. The rows of the
estimate's capacitance scale, the via resistance and the estimate against the
extraction add up to the whole gap (1.153 and 1.277 ns). The rows below them
are parts of the estimate against the extraction.

=====================================  =====================  =====================
Source                                 Path A, ``eco_first``  Path B, ``route_first``
=====================================  =====================  =====================
capacitance scale 1.12, estimate       0.433                  0.544
capacitance scale 1.12, extraction     0.498                  0.628
via resistance 2 to 20 ohm, estimate   0 (none at placement)  0.109
estimate against extraction            0.720 (``rc.tcl``)     0.624 (``rc.tcl``)
same, with the proposed values         0.144                  0.288
SRAM tap skew, estimate against        none on the path       -0.088 (platform),
extraction                                                    -0.279 (``rc.tcl``),
                                                              +0.024 (proposed)
CRPR credit of the estimate            0.015 to 0.023         0.029 to 0.036
derates, share of the difference       0.052                  0.044
setup time and uncertainty             0                      0.016
=====================================  =====================  =====================

The 0.63 ns gap of ``route_first`` that the ECO aimed at is the capacitance
scale alone, because the ECO read an unscaled SPEF for both corners and its
slow corner saw nominal wires where sign-off saw them at 1.12. The via resistance
does not enter the extractions. OpenRCX gave 20.1 ohm per cut on both sides,
although the database's cut layers hold the platform's 2 ohm, and sign-off's
own setting of 20 ohm changed no resistance in its SPEF.

The estimates differ from the extraction layer by layer. The platform's wire
resistance is 5.8 times OpenRCX's on Metal2 and 3.5 times on Metal3, which
makes every estimated clock tree slow (launch 3.42 to 3.68 ns at global route
against 2.98 ns extracted on path A), while its Metal5 capacitance is half of
the extracted value. Placement estimates also miss detours. The two long nets of
path B (``u_core/acc_best_en[1]`` and ``u_core/u_sequencer/net9434``) routed
2.1 and 2.05 times their Steiner length, so the placement estimate reads them
at about half their capacitance whatever the per-unit values, and path B
stays 2.3 ns optimistic after the tree even with the proposed values.

The SRAM clock of path B reaches ``A_CLK`` at 1.380 ns extracted against
1.815 ns (platform), 1.946 ns (``rc.tcl``) and 1.468 ns (proposed) at global
route. The launching flop moves with it, so at global route the estimate
sees as much tap skew as the extraction or more, and the tap is no source of
the optimism there. After the tree, on placement parasitics, the same skew
reads 0.16 to 0.30 ns smaller than extracted, and the taps were chosen on
those parasitics.

4 Calibration of the estimate
=============================

The per-layer values were fitted by least squares over the signal nets of
``route_first``. The capacitance and resistance of each net in
``5_4_eco.spef`` were set against its routed length per layer and cut count
from the final DEF (38,505 nets), and against the lengths and cuts that the
global-route estimate of ``5_1_grt`` gives the same net (read by setting unit
values on one layer at a time). The proposed capacitances are the fit against
the global-route lengths on the 4,945 nets longer than 100 um, and the
proposed resistance is the extracted one, since the global-route lengths of
Metal3 to Metal5 lie within 2% of the routed ones. The signal wire values were fitted on the final database of
``eco_first`` against sign-off's SPEF, on the nets whose Steiner length
exceeds 100 um (4,580 nets). The table below gives the nominal values, before
the corner scaling of ``rc.tcl``.

==========  =====================  =====================  ========================  ========================
Layer       Platform R, C          Extracted R, C         Global route / routed     Proposed R, C
            (ohm/um, fF/um)        per routed um          (length or cuts)          (ohm/um, fF/um)
==========  =====================  =====================  ========================  ========================
Metal2      2.535, 0.169           0.440, 0.156           1.28                      0.44, 0.155
Metal3      1.543, 0.183           0.440, 0.164           1.01                      0.44, 0.161
Metal4      0.631, 0.166           0.438, 0.181           0.98                      0.44, 0.179
Metal5      0.684, 0.086           0.440, 0.169           1.01                      0.44, 0.168
Metal1      8.546, 0.0001          0.688 (rules)          stubs only, 1.4 um/net    0.69, 0.0001
Via1-Via4   2 ohm (20 in rc.tcl)   20.1 ohm               Via1 1.88, Via2 0.70      20 ohm
signal      2.073, 0.173           \-                     routed/Steiner 1.22       1.10, 0.206
clock       2.486, 0.145           \-                     routed/Steiner 1.16       1.10, 0.185
==========  =====================  =====================  ========================  ========================

The proposed values bring the estimates close to the extraction over many
nets, as the table below shows for ``route_first`` (capacitance divided by
1.12 where the view scales it).

===================================================  ========  =========  ========
Measure                                              Platform  rc.tcl     Proposed
===================================================  ========  =========  ========
C estimated/extracted, 2,689 nets over 200 um        0.917     0.917      0.992
R estimated/extracted, same nets                     1.330     1.904      1.078
C estimated/extracted, 1,198 clock nets              1.128     1.128      1.076
slack estimated - extracted, worst 100 ends, mean    +0.603    +0.068     +0.025
same, standard deviation                             0.323     0.287      0.200
slack estimated - extracted, worst 1,000 ends, mean  +0.026    -0.303     -0.157
same, standard deviation                             0.459     0.508      0.248
===================================================  ========  =========  ========

The global-route estimate counts about two Via1 cuts for every routed one,
which adds some 20 ohm in series with each pin, and this is left in because
it is small against any driver. The placement estimate of these sessions
gave the clock nets the signal values, so the clock values enter only the
tree builder's own model.

5 Fix
=====

``flow/tcl/rc.tcl`` gives every estimate the corner scaling of sign-off and
20 ohm cuts, and ``flow/tcl/eco_extract.tcl`` writes one scaled SPEF for each
corner. With the scaled SPEF the ECO's slow corner reads the parasitics that
sign-off reads (path B of ``route_first`` rebuilt so came within 7 ps of
sign-off), so its setup margin no longer has to cover a 0.5 to 0.6 ns gap.
The platform's per-layer values that ``rc.tcl`` still carries leave the
estimate 0.6 to 0.7 ns optimistic on both paths, and the proposed values of
section 4 take that to 0.14 ns (path A) and 0.29 ns (path B). Placement-stage estimates stay
optimistic on detoured nets, so timing repair is best judged at global route.

6 What was not run
==================

No flow run has used ``rc.tcl`` or the proposed values yet, so their effect on
placement, the clock trees and the repairs is not known. The sessions of this
study were scratch scripts on the stored databases and are not part of the
flow. All estimates here
were made on databases that the platform values had shaped. The values were
fitted on ``route_first`` and ``eco_first`` and read back on the same layouts,
so they have not been checked on an independent layout. Hold and the fast
corner (0.88) were not studied. The global-route estimate of the stored
``5_1_grt`` database reads -0.160 ns for the whole design against the -0.13 ns
that the flow reported in that stage. The rebuilt path B of ``route_first``
reads 7 ps worse than sign-off. About 3 ps of that are the SRAM tap nets,
which were not annotated in that session because their names differ before
the final rename, and the rest was not traced (the rebuilt view has no metal
fill).
