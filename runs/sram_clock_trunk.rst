================
SRAM clock trunk
================

The clock pins of the twelve SRAM macros are taken from a trunk of their own,
ahead of the registers around them (specification, section 8). In run
``rel_e`` (commit a9f1977, the core ring 5 um apart) three taps lagged their
registers at the fast corner and the input hold of ``u_acc2`` fell to
+0.0021 ns, below the hold goal of +0.020 ns. This record gives the cause,
the two changes to the trunk and the runs that measured them.

1 Finding
=========

The final report of ``rel_e`` (``make final-report``, one session a corner on
sign-off's extraction) gave at the fast corner::

    u_acc2   A_CLK  clk   128   1.027  1.094  1.243   1.150 -0.055  ...  0.002
    FAIL  u_acc2 A_CLK leads its registers by -0.055 ns, less than 0.000
    u_acc3   A_CLK  clk   128   1.051  1.088  1.157   1.154 -0.067  ...  0.045
    FAIL  u_acc3 A_CLK leads its registers by -0.067 ns, less than 0.000
    u_acc4   A_CLK  clk   128   1.076  1.185  1.244   1.188 -0.003  ...  0.063
    FAIL  u_acc4 A_CLK leads its registers by -0.003 ns, less than 0.000

The columns are the registers' minimum, mean and maximum arrival, the pin's
arrival, the lead and, last, the worst input hold. At the slow corner the
same taps led by 0.32 to 0.39 ns. The tree stage of the same run, on
placement estimates at the slow corner, had put every tap 0.97 to 1.19 ns
ahead, with no delay cell.

2 Cause
=======

The trunk was one 16x buffer for each macro column, at the centre of its
taps, on the net of the clock pad's buffer. Sign-off's worst hold path of
``rel_e`` (``func``, fast corner, sign-off's SPEF, timed again with the fast
corner alone) shows its clock side::

    0.174 ^ clk_pad_buffer13114/X (sg13g2_buf_16)
    0.451    0.625 ^ sram_trunk_east_clk_in/X (sg13g2_buf_16)        8 loads, 0.707 pF
    0.524    1.149 ^ u_core/u_acc2/u_sram/g_macro.u_macro_clk_in_tap/X (sg13g2_buf_8)
    0.001    1.150 ^ u_core/u_acc2/u_sram/g_macro.u_macro/A_CLK

The trunk input arrived at 0.447 ns, 0.273 ns after the pad buffer, over the
2.7 mm net that also feeds the register tree's roots. The trunk buffer drove
0.707 pF, and the tap's input arrived at 0.986 ns: 0.36 ns of wire. The
east trunk's net held 4,400 um of routed wire (Metal2 265, Metal3 162,
Metal4 1,913, Metal5 2,060 um) for taps that lie within 1,900 um of each
other in one column, since the routes between channels go round the macros.

These are wire delays. From the slow corner to the fast one the cells of the
register tree speed up about 2.2 times, while the capacitance of a wire
scales only from 1.12 to 0.88 and its resistance not at all. A tap that leads
by 0.35 ns at the slow corner can therefore lag at the fast corner. The tree
stage aims the taps at the slow corner, on placement estimates that route
the trunk as a Steiner tree without the detours, and no later stage moves a
tap. The same lag was already in the routed database before the ECO:
extracted as the ECO extracts it and timed with ``final_clock.tcl`` one
corner a session, ``u_acc2`` led by -0.015 ns and ``u_acc3`` by -0.028 ns at
the fast corner, with the taps of one trunk spread from 0.747 to 1.155 ns.

The hold repair of the ECO met its aim of +0.05 ns in its third round
(+0.051 ns), and the reroute of 1,428 nets after it took the worst macro
input to +0.002 ns. The five worst hold endpoints of the clock ``clk`` in
sign-off's fast ``func`` report of ``rel_e`` are macro inputs of ``u_acc2``
and ``u_acc3`` (+0.0021 to +0.0485 ns), behind the lagging taps.

3 Feed buffers beside the column trunks (0fd1885)
=================================================

The first change kept one trunk per column and put one 16x feed buffer for
each tap beside it, so that each wire to a tap carried its tap alone. Run
``trunk_a`` built it from the placement of ``rel_e`` (the stages before the
tree were unchanged and kept) to the routed database, and timed that as in
section 2::

    u_acc0   A_CLK  clk   128   1.053  1.093  1.164   1.053  0.040 ...  -0.014
    u_acc2   A_CLK  clk   128   1.014  1.102  1.316   0.814  0.288 ...  -0.024

The ``u_acc2`` tap came 0.34 ns earlier, but the legalizer had moved four
feed buffers from the crowded channel of the trunk to the next channel,
420 um away, and the feed of ``u_acc0`` then drove 1,750 um of wire to its
tap: 0.195 ns in the feed and 0.274 ns in the tap at the fast corner. The
taps of one trunk still spread over 0.24 ns, and the macro inputs of
``u_acc0`` to ``u_acc2`` missed hold before the ECO. The clean-clone run of
0fd1885 (``rel_f``) was stopped in its first ECO round.

4 A chain up the spine (eb1b02f)
================================

The trunk is now a chain of 16x buffers up the middle of the core, the
spine between the two macro columns, which holds only rows. It has one
buffer at the height of each channel that holds taps (taps within 100 um of
each other share one), in order from the clock pad's buffer, and beside each
chain buffer one 16x feed buffer for each tap of that channel drives the wire
across the channel to its tap. Every wire of the trunk runs through open
rows and is a few hundred um long, so that the taps' arrivals are made of
cell delays. The clock pad's net, which also feeds the register tree, no
longer carries the two trunk wires.

The tree stage of run ``trunk_b`` (eb1b02f, from the placement of ``rel_e``)
gave, on placement estimates::

    corner  taps               registers of the accumulators
    slow    1.068 to 2.021 ns  2.50 ns mean on the macros' own paths
    fast    0.473 to 0.931 ns  1.019 to 1.206 ns, median 1.087 ns

The taps scale by 2.15 to 2.26 from fast to slow, the registers by 2.3. The
register tree came 0.47 ns earlier at the slow corner than in ``rel_e``
(2.97 ns), since the pad's net lost the trunks' wires. One delay cell was
placed, on the ``u_hist4`` tap.

The routed database of ``trunk_b``, before the ECO, extracted as the ECO
extracts it and timed with ``final_clock.tcl`` one corner a session, as in
section 2 (lead over the mean arrival of the registers on the macro's own
paths, and the worst input hold)::

    macro     slow: pin   lead    fast: pin   lead    input hold, fast
    u_acc0          1.514  0.638        0.662  0.265   0.072
    u_acc1          1.399  0.772        0.612  0.332   0.055
    u_acc2          1.256  0.941        0.545  0.418   0.102
    u_acc3          1.035  1.115        0.447  0.495   0.196
    u_acc4          0.909  1.367        0.388  0.653   0.359
    u_rec           1.677  0.530        0.743  0.244   0.093
    u_hist0         1.552  0.569        0.678  0.243   0.081
    u_hist4         1.014  1.173        0.430  0.532   0.855
    u_fifo B_CLK    1.678  0.512        0.742  0.221   0.114

Every tap leads at both corners, by 0.221 ns at least at the fast one, and
every macro input meets hold by +0.055 ns or more before the ECO's repair
(``rel_e``: -0.042 ns at ``u_acc2`` on the same reading). The taps scale
from fast to slow by 2.26 to 2.34, and the routed arrivals at the fast
corner are 0.08 to 0.19 ns earlier than the tree stage's estimates. The
register tree's mean arrival at the fast corner is 0.90 to 1.04 ns on these
paths (``rel_e`` before the ECO: 1.10 to 1.22 ns).

5 ECO on the new layout (75604be)
=================================

The ECO's first round on the routed database of ``trunk_b`` stopped in the
setup repair that follows power recovery::

    14* | 0 | 2 | 1 | ... | 0.200 | ... | u_core/u_record/u_rec/g_macro.u_macro/A_ADDR[8]
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 305 GRT-0703

The repair had buffered a net into an SRAM input, and the incremental global
route holds no segment at the macro pin, which lies off the routing grid.
Closing and reopening the incremental route after the recovery, so that the
resized cells' nets were routed again, stopped at the same move. From
75604be the setup repairs of each round keep the nets into the 12 macros'
inputs (3,180 nets) as they are (``set_dont_touch``); the cells that drive
them may still be resized, and the hold repair, which follows, buffers them
as before. Round 1 then read::

    worst slack max 0.23           (after the two setup repairs)
    Found 18 endpoints with hold violations.   (against the aim of +0.05 ns)
    Inserted 18 hold buffers.

Round 2 started at -0.032 ns of setup on the extracted layout and ended it
at +0.342 ns by taking out one buffer; rounds 2 and 3 added 3 and 1 hold
buffers. The capacitance pass changed nothing, and the result-port passes
put their cells ahead of the result pads as in ``rel_e``.

6 Final database of ``trunk_b``
===============================

``make signoff`` of 75604be in the build folder of ``trunk_b`` wrote the
final database at 12:01 on 2026-12-26. It was extracted as the ECO extracts
it (the kit's OpenRCX rules, capacitance scaled by 1.12 and 0.88) and timed
with the flow's SDC, one corner and mode a session (these are the flow's
readings, not sign-off's)::

    corner  mode   worst setup   worst hold
    slow    func   +0.414 ns     +0.176 ns
    slow    bist   +0.414 ns     +0.176 ns
    slow    shift  +0.818 ns     +0.176 ns
    fast    func   +4.448 ns     +0.031 ns   res_d[2], res_valid
    fast    bist   +4.448 ns     +0.031 ns
    fast    shift  +5.757 ns     +0.052 ns

The worst hold of the clock ``clk`` at the fast corner is +0.05 ns
(``u_record`` ``update_word[12]`` and ``u_history`` ``row[112]``).
``final_clock.tcl`` on the same extraction, one session a corner, gave no
failure: every SRAM clock tap leads its registers, by 0.391 to 1.365 ns at
the slow corner and by 0.188 to 0.655 ns at the fast one, and every macro
input meets hold at the fast corner by +0.057 ns or more (``u_acc1``
``A_DIN[34]``)::

    macro     slow: pin   lead    fast: pin   lead    input hold, fast
    u_acc0          1.525  0.593        0.666  0.251   0.063
    u_acc1          1.402  0.762        0.613  0.326   0.057
    u_acc2          1.253  0.949        0.543  0.423   0.100
    u_acc3          1.038  1.123        0.448  0.498   0.194
    u_acc4          0.910  1.365        0.388  0.655   0.360
    u_rec           1.682  0.495        0.745  0.234   0.087
    u_hist0         1.569  0.525        0.686  0.229   0.096
    u_hist4         1.048  1.124        0.446  0.521   0.994
    u_fifo B_CLK    1.687  0.391        0.746  0.188   0.069
    u_fifo A_CLK    0.967  0.594        0.410  0.236   0.069

The sign-off of this database was still running when this record was
written, and its figures are not given here.

7 Not checked
=============

* No ``make signoff`` of the new layout has ended, on a clean clone or in
  the build folder of ``trunk_b``, so sign-off's timing, power, drop, DRC,
  LVS and views of it are not known here. The figures of section 6 are the
  flow's own readings.
* The layout of 0fd1885 (``trunk_a``) was not taken through the ECO.
* The tree stage still aims the taps at the slow corner only, on placement
  estimates; the final report judges both corners.
