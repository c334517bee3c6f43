=============================
Result-port hold at its cause
=============================

In ``rebuild_1_0`` the ECO's port session read the output hold of
``res_d[3]`` at +0.056 ns after its repair, and sign-off read -0.0127 ns on
the same database. The same gap shows in the build from an empty folder of
this record (run ``rebuild_a``, the flow of commit 7057dc8 with the ECO of
560c2ef, "Repeatable build from an empty folder"): the
session read +0.060 ns, and ``signoff run --only timing`` on its final
database (``build/signoff/port1``) read -0.0082 ns, in ``func`` and in
``bist`` alike.

1 The two timings step by step
==============================

``flow/tcl/port_compare.tcl`` times the result port at the fast corner with
one corner loaded, under chosen libraries and parasitics. It was run on the
databases of ``rebuild_a``:

=====  ===================================================  ========================  ============
Run    Database and parasitics                              Libraries                 ``res_d[3]``
=====  ===================================================  ========================  ============
T5     the port session's layout, placement estimates       the flow's fast Liberty   +0.0584 ns
       first, then the SPEF extracted before the session
T4     the port session's layout, routed, extracted by      the flow's fast Liberty   -0.0082 ns
       the ECO's extraction (no metal fill yet)
T3     final layout with fill, the ECO's extraction         the flow's fast Liberty   -0.0082 ns
T2     final layout with fill, sign-off's own SPEF          the flow's fast Liberty   -0.0082 ns
S      sign-off (``--only timing``), final layout           sign-off's                -0.0082 ns
=====  ===================================================  ========================  ============

T5 is the session's own way of timing, and gives its figure. T4, T3, T2 and
sign-off agree to the picosecond at every result pin that sign-off's report
lists (``res_d[1]`` to ``res_d[4]`` and ``res_valid``), and T4 to T2 at all
nine. So metal fill, the extraction's path through DEF, the pads' Liberty
copy (the kit's copy adds only ``dont_use`` marks and other cells), the
derates, clock reconvergence, the forwarded ``res_clk`` and the 10 pF load
are not the cause:

===================================  ======================  ======================
Step of the ``res_d[3]`` path        Session (T5)            Sign-off (S, T4)
===================================  ======================  ======================
Corners loaded                       fast alone              fast alone
Derates                              the SDC's, 0.95/1.05    the SDC's, 0.95/1.05
``res_clk`` at its pin               2.3514 ns               2.3514 ns
Clock reconvergence pessimism        -0.0420 ns              -0.0420 ns
Output load                          10 pF                   10 pF
Register clock-to-output             0.1337 ns               0.1337 ns
Scan mux ``u_core/_11__scan_mux``    0.0603 pF, 0.1632 ns    0.0213 pF, 0.1078 ns
Cell ahead of the pad (buf_1)        0.0384 pF, 0.1230 ns    0.0416 pF, 0.1070 ns
Pad into 10 pF                       1.4244 ns               1.4252 ns
Data arrival                         2.4178 ns               2.3513 ns
Slack                                +0.0584 ns              -0.0082 ns
===================================  ======================  ======================

The cause is the net that the session splits. It puts a ``sg13g2_buf_1``
at the pad's core pin and times the net from the scan mux to that cell on
placement estimates: for the 296 um from the mux to the pad the estimate gave
0.0603 pF.
Legalized 50 um from the pad, 246 um from the mux, and routed, the net
holds 0.0213 pF, and the mux is 55 ps faster. The session thus read 67 ps
too much hold, more than its aim of 0.05 ns left.

2 Change
========

The port stage now extracts the routed result of the port session as
sign-off does, and a second pass (``flow/tcl/eco_port_trim.tcl``), with the
fast corner alone and no placement estimate, times each result port on that
extraction. A port short of +20 ps gets the next cell of the ladder
``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1`` in place of its pad's driver (``replace_cell``);
the nets keep their extracted wires, so the new slack is read from them.
On the database of ``rebuild_a``, swapping the cell ahead of ``res_d[3]``
for ``sg13g2_dlygate4sd1_1`` read +0.0427 ns, and swapping it back read
-0.0082 ns again, as sign-off.

3 Result
========

The stage with the trim pass (commit f3d1b6a) ran on the rounds of
``rebuild_a``; the port session wrote the same database as before. The trim
pass read sign-off's figures of the session's layout to the picosecond, and
swapped two cells. ``signoff run --only timing`` on the final database
(``build/signoff/port2``) then passed all eight checks of the group: worst
hold +0.0263 ns (``res_d[2]``, fast corner) in ``func`` and in ``bist``
alike, setup +0.289 ns, port skew 0.630 ns, clock slew 123 ps.

=============  ===============  ================  =====================  ===============
Port           Session, T5      Sign-off before   Trim pass              Sign-off after
=============  ===============  ================  =====================  ===============
``res_d[0]``   +0.0846          +0.0846           kept                   +0.0846
``res_d[1]``   +0.1080          +0.0286           kept                   +0.0286
``res_d[2]``   +0.1065          +0.0263           kept                   +0.0263
``res_d[3]``   +0.0584          -0.0082           +0.0427, dlygate4sd1   +0.0435
``res_d[4]``   +0.0833          +0.0397           kept                   +0.0397
``res_d[5]``   +0.0953          +0.0527           kept                   +0.0527
``res_d[6]``   +0.1031          +0.0538           kept                   +0.0538
``res_d[7]``   +0.1128          +0.0670           kept                   +0.0670
``res_valid``  +0.0701          +0.0088           +0.0602, dlygate4sd1   +0.0622
=============  ===============  ================  =====================  ===============

Hold slack in ns at the fast corner, ``func``. The sign-off columns are
``port_compare.tcl`` with sign-off's own fast SPEF of each run (T2); the
reports of sign-off list the worst five result ports of each mode, with the
same figures, and the same in ``bist``. The trim pass read +0.0427 ns where
sign-off then read +0.0435 ns, with the delay cell routed.

Not done: the pass times ``func`` alone, since the SDC gives the result port
the same constraints in ``func`` and ``bist``; sign-off checks both. A port
that the pass cannot bring to the aim with the last cell of the ladder is
reported in its log and left; none was.
