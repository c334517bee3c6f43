==================================
Clock structure at the tree stage
==================================

The core clock tree is now built in five steps. The tree builder runs
without a fixed distance between buffers and with leaf clusters of at most
100 um. Before it runs, every clock gate whose registers spread over more than
400 um is cloned, one clone for each part of its registers. After it runs,
each clock pad gets a 16x buffer, each clock gate drives one buffer beside
it, and nets above the fanout limit of 8 are split. Delay cells then go
ahead of every subtree whose registers arrive early. The SRAM clock pins
hang on a trunk of their own, and the link capture registers get a local
tree of their own.

All figures below come from the clock tree step (``4_1_cts``) on the
placement of the frozen outline made just before the flow's estimates were
calibrated (the first attempt of run ``route_frozen``, stopped after
placement), with the estimated parasitics of the flow (``rc.tcl``) and both
corners loaded. They were made in a scratch work area with the flow's own
step (``make -f $FLOW_HOME/Makefile ... do-4_1_cts``, ``NUM_CORES=2``), with
``CTS_ARGS`` and the hook scripts given on the command line, not by ``make
cts``. No route, extraction or sign-off run was made with these scripts.

1 Runs
======

The runs below decided the scripts.

=================  ===================================================================
Run                Scripts and settings
=================  ===================================================================
cts_before         committed ``clock_prepare.tcl`` and ``clock_finish.tcl``, buffer
                   distance 150 um, ``clock_balance.tcl`` not sourced
cts_trial_balance  as ``cts_before`` with the first ``clock_balance.tcl`` (one delay
                   cell at a time ahead of each gate, timed after each), stopped
cts_balanced       the scripts of this record, leaf clusters of 100 um
cts_link_scan      as ``cts_balanced``, on a placement of its own with the link
                   capture region and the chains ordered by clock branch
cts_scan_nearest   as ``cts_link_scan``, branches taken by nearest start or end
=================  ===================================================================

The first ``clock_balance.tcl`` re-estimates the parasitics of the whole
design after every trial cell (about 5 s each), and ``cts_trial_balance``
had not left it after 27 minutes, so it was stopped and gave no figures.

2 Cause
=======

With a buffer every 150 um the register tree of ``clk_in`` was 12 to 16
cells deep, while the tree builder balanced the clock gates as single
sinks of a separate tree 3 cells deep. The 1,591 ungated registers therefore
arrived 0.8 ns after the gated ones on average (3.41 against 2.61 ns).
Trials of the tree builder alone on the placement of the first full run
gave these
spreads over all 3,349 core registers at the slow corner: 1.24 ns at 150 um,
0.85 ns without a fixed distance, 0.74 ns with leaf clusters of 100 um and
0.79 ns with 200 um. A buffer list (``-buf_list`` with 4x, 8x and 16x
buffers) changed nothing, since the tree builder still took the 16x buffer
for every level, and ``-balance_levels`` is obsolete in the installed
version (CTS-0132).

The remaining spread came from four places: gates whose registers lie in
several channels (the 304 registers of the history rows and the 276 of the
first adder stage), the 1x clock gate driving long wires (up to 0.66 ns of
slew), registers that the tree builder hung directly on
H-tree nets 800 um long, and small gated branches that arrive early. The
clones, the gate buffers, a delay chain placed at each such register and
the top-down delay cells address them in that order.

3 Results
=========

The table below compares the two finished runs. Arrivals include no clock
edge. Clock tree cells are counted by the names that the tree builder and
the scripts give them, the tree builder's dummy loads included.

=============================================  ===================  ===================
Figure                                         cts_before           cts_balanced
=============================================  ===================  ===================
Core clock arrival, slow, min / mean / max     2.154 / 2.993 /      2.722 / 2.837 /
                                               3.753 ns             3.033 ns
Core clock skew, 3,349 registers, slow         1.599 ns             0.311 ns
Core clock skew, fast                          0.751 ns             0.246 ns
Mean arrival, ungated / gated, slow            3.412 / 2.613 ns     2.869 / 2.808 ns
Cells from the pad to a register               6 to 16              7 to 9
Clock gates (clones included)                  40                   78
Clock tree cells, area                         958, 30,457 um²      758, 22,734 um²
16x clock buffers                              584                  435
Delay cells in the core tree                   0                    91
Clock nets above 8 loads                       2                    0
Worst clock-pin slew, registers and gates      0.256 ns             0.203 ns
Cells added by repair after the tree           897                  521
Hold cells on scan inputs (SCD)                274                  174
Setup WNS after repair, both corners           +0.055 ns            +0.015 ns
Hold WNS after repair, both corners            +0.080 ns            +0.080 ns
Link capture, rising / falling latency         2.275 / 2.938 ns     3.063 / 3.021 ns
Link capture registers, spread (18)            0.698 ns             0.052 ns
Result port registers, spread (9)              0.057 ns             0.014 ns
Run time of the step                           3:48 (1 thread)      5:04 (2 threads)
=============================================  ===================  ===================

The tree report of ``cts_balanced`` reads, before repair:

.. code-block:: text

   tree                                pins     min   mean    max spread
   clk_in                              3349   2.722  2.837  3.033  0.311
     ungated                           1591   2.789  2.868  3.033  0.244
     gated                             1758   2.722  2.808  2.942  0.220
   clock_balance: pass 1, arrivals 1.800 to 2.436 ns, target 2.405 ns, 65 delay cells
   clock_balance: pass 2, arrivals 2.109 to 2.427 ns, target 2.386 ns, 26 delay cells

A session that ran the same steps and stopped after balancing read a
spread of 0.259 ns. It rose to 0.311 ns once the SRAM trunks and the link
tree were in, because the trunks load the top of the tree.

4 SRAM clock taps
=================

Each SRAM clock pin is driven by an 8x buffer beside its pins, fed from one
16x trunk buffer for each macro column, which hangs on the output of the
clock pad buffer. The taps thus load no net of the register tree. In an
earlier run that took points of the register tree for the taps, a tap on
the output of a delay cell left one gated branch about 0.4 ns after the
latest ungated register. Each tap starts at the earliest arrival that the
trunk gives. Delay cells ahead of the tap buffer then
make it later until the smaller of read setup and input hold equals the
smaller of write setup and capture hold, but never later than 0.2 ns ahead
of the registers on its own paths. In ``cts_balanced`` no macro asked to be
later than the trunk, so all 13 pins sit at the earliest arrival, and the
input hold binds.

The table below gives each clock pin after repair: its lead over the mean
arrival at the registers of its own read and write paths, and its worst
slack at both corners.

==========  ==========================  ==========================================
Macro pin   cts_before: lead, read,     cts_balanced: lead, read, write, hold (ns)
            write, hold (ns)
==========  ==========================  ==========================================
acc0 A      1.014  2.242  1.568  0.080  0.897  1.837  1.891  0.086
acc1 A      0.821  1.930  1.495  0.090  0.993  1.928  1.566  0.082
acc2 A      1.171  2.322  0.675  0.080  0.865  1.756  0.460  0.083
acc3 A      0.977  2.263  1.623  0.080  0.807  1.760  1.843  0.088
acc4 A      0.714  1.889  1.787  0.089  0.788  1.714  1.814  0.080
hist0 A     0.766  1.670  0.707  0.173  0.882  1.788  0.625  0.114
hist1 A     0.635  1.497  0.704  0.248  0.966  1.906  0.429  0.350
hist2 A     0.754  1.676  0.626  0.339  0.834  1.715  0.493  0.305
hist3 A     0.960  1.991  0.322  0.592  0.783  1.658  0.428  0.433
hist4 A     0.562  1.591  0.667  0.582  0.746  1.614  0.391  0.589
rec A       0.731  1.705  0.536  0.086  0.852  1.842  0.426  0.094
fifo A      0.441  \-     2.125  0.085  0.549  \-     1.914  0.083
fifo B      0.573  1.557  1.977  0.206  0.822  1.818  1.710  0.228
==========  ==========================  ==========================================

The FIFO's write port (A, on ``lnk_clk``) has no read path. Before repair,
the input hold of ``acc0``, ``acc2``, ``acc3`` and ``acc4`` was 33 to 85 ps
short in ``cts_balanced``, and repair mended it.

5 Link and result ports
=======================

The 18 link capture registers (10 on the falling edge, 8 on the rising
edge) are taken off the tree and clocked from one 8x buffer at their centre,
the rising-edge registers through a 4x buffer and the falling-edge ones
through 4x inverters. The falling edge came through the pad and the mux
0.29 ns later, and 2x buffers added ahead of the rising branch, in up to
three rounds, brought the two edges to within 12 ps of each other. The tree is built with ``test_mode``
held at 0 and the ``clk`` input of the test muxes cut. The 9 result
registers already sat within 14 ps of each other on the tree builder's
tree, so they keep it.

6 Placement and scan (cts_link_scan)
====================================

``place_setup.tcl`` puts the 18 link capture registers in an inclusive
region 890 by 40 um under the link pads, from ``lnk_d[0]`` to ``lnk_clk``.
``scan_stitch.tcl`` orders each chain by clock branch (the first clock gate
above a flop, or else its clock root) and puts a lockup latch
(``sg13g2_dllrq_1``, ``RESET_B`` on a tie-high cell, ``GATE_N`` on the clock
of the flop before it) where a chain passes from one branch to another. The
run placed the design again from the floorplan of the current flow run
(``3_2_place_iop.odb``) with both scripts and then built the tree with the
scripts of this record. It put 42 latches in the chains, listed in
``scan_lockups.rpt``.

The table below compares it with ``cts_balanced``, whose placement has
neither change.

=============================================  ===================  ===================
Figure                                         cts_balanced         cts_link_scan
=============================================  ===================  ===================
Core clock skew, slow / fast                   0.311 / 0.246 ns     0.244 / 0.179 ns
Link capture registers, x / y extent           523 to 1,105 /       545 to 1,078 /
                                               2,465 to 2,487 um    2,533 to 2,536 um
Link capture registers, spread                 0.052 ns             0.096 ns
Scan chain wire (8 chains)                     108 mm (flow run)    157 mm
Lockup latches                                 0                    42
Cells added by repair after the tree           521                  399
Hold cells on scan inputs (SCD)                174                  10
Setup WNS / TNS after repair                   +0.015 / 0 ns        -0.066 / -0.070 ns
=============================================  ===================  ===================

The order by branch nearly removes the hold cells on scan inputs, but it
lengthens the chains by half. The run ``cts_scan_nearest`` took
the branches in order of the nearest start or end instead of by their
centres. It gave 150 mm of chain wire, 467 repair cells, 23 hold cells on
scan inputs, a core skew of 0.235 ns and a setup WNS of -0.061 ns, again on
a scan input (``u_acc2/u_sram/check_checkerboard[0]/SCD``). The difference
lies within what a new placement changes by itself, so the simpler order
was kept. The worst setup path after repair in
``cts_link_scan`` is such a hop, into ``u_acc2/u_sram/rdata[8]/SCD`` at
-0.07 ns, timed at the core period because the flow leaves ``scan_en``
free. The order of the branches along a chain needs a shorter route before
this part is taken, or those hops need a buffer that repair does not place.
The SRAM taps of this run also met a write path into ``u_acc4`` at -2.78 ns
before repair. With the bound of 0.2 ns the macro kept a lead of 0.37 ns,
while a run of the same placement without the bound clocked it 0.69 ns
after its registers.

7 Not done or not checked
=========================

- No routing, extraction or sign-off run was made. The clock-pin slew limit
  of 150 ps is set at the typical corner, which was not loaded, and the
  figures above are at the slow corner.
- The gate clones change the netlist: equivalence of the placed netlist with
  the RTL was not run.
- The scan shift simulation was not run on a netlist with the lockup
  latches, and the shift mode was not timed with them. The sign-off
  configuration lists no latch yet, so the latches would fail its netlist
  check until they are listed.
- The link capture region and the chain order were placed once; their
  effect on global routing was not checked.
- The delay of each delay cell is an estimate (buffer-driven, slow corner),
  corrected by a second pass, and the final spread depends on it.
- The SRAM trunks hang on the clock pad buffer, so no tap can come earlier
  than the trunk. The input hold of ``acc0``, ``acc2``, ``acc3`` and
  ``acc4`` would need an earlier source, and repair added hold cells there.
