==============
Power recovery
==============

Release 1.1 recovers power at the function, speed, outline and pads of
release 1.0.1 (specification, section 13). This record first splits the
power of release 1.0.1 by part, then gives the changes chosen from that
split with their causes, the correlation of the flow's hold readings with
sign-off's, and the results of each run.

1 The split of release 1.0.1
============================

1.1 Run
-------

Run ``split_1_0_1``: ``make signoff NUM_CORES=8`` on a clean clone of
c82af3d (the commit that records release 1.0.1) with an empty build folder
and the specification's lock beside it, 20:05 to 22:18 on 2026-12-22. Every
database from synthesis to the final one has the SHA-1 of run
``release_1_0_1`` (final database c79762c02624), but for the global-route
database (d16a02b93c8c), the 692-byte difference that the README lists
among the weak points; the routed database after it is the same. Its
sign-off gives the figures of ``release_1_0_1``: power 64.23 mW, clock
power 14.28 mW, worst hold +0.0223 ns, worst setup +0.221 ns, SIGNOFF OPEN
with the ``routing`` ``tool:`` row alone.

The split comes from sign-off's power table (``power/instances.tsv``: slow
corner, sign-off's slow SPEF, the aligned-close workload) and from
``flow/tcl/clock_survey.tcl`` on the final database with sign-off's SPEF of
the same corner; ``scripts/power_split.py`` joins the two (``make
power-split`` does both). The table holds 51.69 mW; sign-off adds the SRAM
access power that the enable duties leave out (``power.macro_mw``,
12.54 mW) to give 64.23 mW. Its ``clock_power_mw`` (14.277 mW) is the sum
of the clock network cells below, the clock delay cells included, to the
microwatt.

1.2 Clock power by part
-----------------------

==================  =====  ===========  ============  ========
Clock network part  Cells  Internal mW  Switching mW  Total mW
==================  =====  ===========  ============  ========
tree buffer         940    7.546        4.701         12.254
dummy load          227    0.442        0.000         0.443
balance delay       135    0.233        0.204         0.437
fanout buffer       20     0.169        0.257         0.426
clock gate          83     0.203        0.053         0.257
SRAM trunk          2      0.029        0.203         0.232
SRAM tap            13     0.084        0.021         0.105
pad buffer          2      0.020        0.055         0.075
link capture tree   7      0.007        0.017         0.023
mux drive buffer    1      0.006        0.010         0.015
gate buffer         4      0.004        0.000         0.004
link edge delay     3      0.002        0.001         0.003
clock mux           2      0.001        0.001         0.002
antenna diode       4      0.000        0.000         0.000
all                 1443   8.747        5.522         14.277
==================  =====  ===========  ============  ========

The table gives each instance its own internal power and the switching
power of the net that it drives. That switching power splits by the
capacitance it charges (pin and wire capacitance of each clock net from the
survey):

=================================  =====
Switching power of the clock nets  mW
=================================  =====
register and SRAM clock pins       0.923
input pins of clock cells          1.562
wire                               3.038
=================================  =====

The internal power of the registers' and macros' clock pins is inside
their cells' internal power in the table and can't be read apart from it:
sign-off's ``sequential_power_mw`` is 11.12 mW for all registers and
latches.

1.3 Clock cell mix by level
---------------------------

The tree builder's buffers by level (cells from the clock pad down), with
the fanout, load (pin and wire capacitance at the slow corner) and span
(half-perimeter of the net's pins) of the nets they drive:

=====  =======  ==========  ===========  ============  ============  ========
Level  Buffers  Cells       Mean fanout  Mean load fF  Mean span um  Total mW
=====  =======  ==========  ===========  ============  ============  ========
2      1        buf_16 1    4.0          144.6         833           0.034
3      2        buf_16 2    3.5          232.2         869           0.091
4      8        buf_16 8    3.9          193.7         781           0.305
5      14       buf_16 14   4.3          151.5         512           0.445
6      20       buf_16 20   3.9          98.3          304           0.288
7      79       buf_16 79   4.5          70.7          209           0.821
8      198      buf_16 198  3.8          45.1          114           1.324
9      240      buf_16 240  4.5          56.5          145           2.963
10     291      buf_16 291  5.8          36.5          74            4.503
11     87       buf_16 87   6.8          36.5          67            1.479
=====  =======  ==========  ===========  ============  ============  ========

Every level is ``sg13g2_buf_16``, as the record "Clock structure at the
tree stage" (section 2) found. 710 buffers drive register or SRAM pins, mean fanout 5.47, mean span 87 um, 7.791 mW; 606 of them drive at most 8 pins within 100 um. The
fanout limit of 8 holds everywhere; the drive strength does not follow the
load: a leaf with 36 fF of load gets the same 16x cell as a level-3 node
with 232 fF.

Insertion delay and skew by branch, slow corner, sign-off's SPEF (late
arrival of the rising edge at the clock pins, ``clock_survey.rpt``):

============================================  =====  ==============  ========
Branch                                        Pins   Arrival (ns)    Skew (ns)
============================================  =====  ==============  ========
``clk``, ungated registers                    1591   2.317 - 2.744   0.427
``clk``, gated branches (54 gates, clones     1758   2.188 - 2.650   0.462
merged), the widest ``u_history`` row gate
(304 registers)                                      2.188 - 2.509   0.321
``lnk_clk``, ungated                          132    1.442 - 1.500   0.058
``spi_sclk`` (divided)                        156    1.461 - 1.475   0.014
SRAM clock pins (taps), 13 ports              13     0.989 - 1.817   0.828
============================================  =====  ==============  ========

At the typical corner the worst clock slew at a register pin is 0.1293 ns
(sign-off's ``clock_slew_ps`` 129.3), at an SRAM clock pin 0.054 ns. The
clock pins of three clock gates see up to 0.355 ns (``u_acc4`` sum gate
clone); sign-off's clock slew figure reads register pins, and this is
recorded as a weakness of release 1.0.1, not judged.

1.4 Cells that fix hold
-----------------------

Each hold repair cell (``hold*``) and port hold cell (``port_hold*``) is
followed through buffers to the pins it serves (``hold_cells.tsv``); the
clock delay cells are those of the survey. A cell that serves pins of
several groups counts under "several groups".

================  ====================  =====  ========
Kind              Endpoint group        Cells  Total mW
================  ====================  =====  ========
clock delay cell  balance delay         135    0.437
clock delay cell  link edge delay       3      0.003
hold repair       SRAM inputs           266    0.031
hold repair       other: top            4      0.000
hold repair       other: u_acc4         4      0.000
hold repair       other: u_history      4      0.001
hold repair       other: u_result_port  121    0.018
hold repair       other: u_sequencer    12     0.003
hold repair       other: u_spi          68     0.000
hold repair       other: u_subsum_fifo  34     0.001
hold repair       scan inputs           306    0.031
hold repair       several groups        135    0.039
port hold         result port           8      0.007
all                                     1100   0.572
================  ====================  =====  ========

The cells that fix hold cost 0.572 mW, three quarters of it in the clock
delay cells, which switch every cycle; the 960 hold repair cells sit on
data nets that toggle a few times in a hundred cycles and cost 0.13 mW.
Why each group needs them:

- SRAM inputs: the macros ask 0.2 to 0.6 ns of input hold at the fast
  corner (``hold_rising`` of ``A_DIN``, ``A_ADDR`` and the enables in the
  kit's fast Liberty). The SRAM taps lead their registers by 0.6 to 1.2 ns
  at the slow corner to give most inputs that hold; the inputs with the
  shortest paths from their registers get hold cells. The lead is not a
  cause to remove. The two cells followed (``u_acc0`` data inputs from the
  ``sum`` registers) now leave 0.23 and 0.25 ns of slack in sign-off's
  ``func``, more than any aim; which stage added them was not traced.
- Scan inputs (``SCD``): each runs straight from the ``Q`` of the flop
  before it in the chain, with no logic, so any clock skew between the two
  flops in ``shift`` counts whole. The chains are ordered by clock branch
  and a lockup latch stands where a chain changes branch (record "Clock
  structure at the tree stage", section 6); the skew inside a branch is
  what the cells cover.
- ``u_result_port``, ``u_subsum_fifo``, ``u_spi`` and the other units:
  two cells of each group were followed in sessions of sign-off's own
  (fast corner, sign-off's SPEF, ``func`` and ``shift``). Those in
  ``u_result_port`` and ``u_subsum_fifo`` sit ahead of the first stage of
  a Gray-code synchronizer, those in ``u_spi`` on the ``spi_mosi`` input,
  those in ``u_acc0`` on register-to-register paths from another lane's
  gate or from the sequencer. In sign-off's modes these paths now have
  0.33 to 5.0 ns of hold slack, so the cells were added for readings that
  sign-off does not share: the tree stage repairs in the flow's own mode,
  with ``test_mode`` free (both clocks through the test muxes) and both
  corners loaded, on placement estimates that read up to 0.19 ns more or
  less hold than sign-off (section 2). Together they cost about 0.02 mW;
  their cause, the flow's mode at the tree stage, was not changed in this
  release.
- Result port (``port_hold``): the output hold against the forwarded
  ``res_clk`` (record "Result-port hold at its cause").
- Clock delay cells: the balance pass delays early gated branches to the
  98th percentile of the register arrivals; the link edge cells align the
  two edges of the link capture tree.

1.5 The rest of the core
------------------------

Registers and logic by unit (mW, total of the table; registers are every
flop and latch):

=================  =========  =======  ==============================================
Unit               Registers  Logic    Note
=================  =========  =======  ==============================================
``u_combiner``     2.483      3.076    sums of the hypotheses, the largest unit
``u_history``      1.872      0.176    history rows
``u_sequencer``    1.434      0.252
``u_subsum_fifo``  0.693      0.062
``u_sign_gen``     0.656      0.113
``u_spi``          0.583      0.002    registers clocked but idle in the workload
``u_result_port``  0.560      0.044
``u_acc0..4``      2.274      0.712    five accumulator channels
``u_record``       0.298      0.047
others             0.274      0.300    synchronizers, link receiver, BIST, top
=================  =========  =======  ==============================================

The registers' 11.1 mW is mostly their clock pins' internal power, which
only clock gating in the RTL would lower; the RTL is frozen and no unit's
gating was changed. Combinational logic is 4.92 mW (sign-off's
``combinational_power_mw``); the pads take 16.83 mW, set by the
specification's loads.

1.6 SRAM accesses against the function
--------------------------------------

``scripts/sram_power.py`` on the run's sign-off folder counts, over the
close window of the aligned close (30.8 us), the accesses of each macro:

==========================  ======  ======  =========================
Macro                       Reads   Writes  What the function asks
==========================  ======  ======  =========================
``u_acc0`` .. ``u_acc4``    512     512     one read-modify-write of each
                                            cell's accumulators when its
                                            window closes
``u_hist0`` .. ``u_hist3``  512     0       one read of each cell's row
``u_hist4``                 512     6       as above, and the subsums
                                            that arrive in the window
``u_rec``                   517     518     one record for each closed
                                            cell, and the queue's entries
``u_fifo``                  515     513     one subsum in and out per
                                            cell and millisecond
==========================  ======  ======  =========================

Every macro is enabled for the accesses that the function asks and no
more: 512 cells close in the window, and each close reads and writes each
of its memories once. No access is left to stop, so no RTL change was made
for SRAM power; ``power.macro_mw`` stays as it is.

1.7 What the split points to
----------------------------

The clock network is 14.28 mW, 22% of the chip, and 12.25 mW of it is the
940 tree buffers, all 16x. Their internal power (7.55 mW) falls with the
drive strength, and the 1.56 mW of switching power in their input pins
falls with the strength of the buffers below. The dummy loads (0.44 mW)
balance leaf capacitance that the balance pass already takes care of. The
cells that fix hold cost 0.57 mW, so a lower hold aim can save little
power; it is set from the correlation (section 2) to remove margin that
does not follow from it. Power recovery on logic works on the 4.92 mW of
combinational cells.

2 Hold correlation by endpoint group
====================================

The ECO's hold repair aimed at 0.08 ns (``repair_timing -hold -hold_margin
0.08``) and the tree stage's at ``HOLD_SLACK_MARGIN`` = 0.08 ns. To set
them from what sign-off reads, ``flow/tcl/hold_read.tcl`` reads the hold of
every endpoint below 0.3 ns on the final database of ``split_1_0_1`` in
three ways, and ``scripts/hold_correlation.py`` compares each with
sign-off's worst over ``func``, ``shift`` and ``bist`` (``make
hold-correlation``):

- as the ECO rounds read it: both corners loaded, the ECO's own extraction
  (``eco_extract.tcl``) scaled as sign-off scales it, the flow's mode with
  ``test_mode`` and ``scan_en`` free, the result port left out (it has its
  own session);
- as the last ECO round read it on its own input (``5_4_eco_2.odb`` of the
  same run, extracted the same way), which adds what the last round, the
  port session and the fill changed afterwards;
- as the tree stage reads it: as the ECO, on the placement estimates of
  ``rc.tcl``;
- as sign-off reads it: the fast corner's Liberty alone, sign-off's fast
  SPEF, one session for each mode. These sessions give sign-off's own
  worst figures: +0.0223 ns at ``res_d[1]`` in ``func`` and ``bist``,
  +0.0562 ns in ``shift``.

The offset is the flow's reading less sign-off's, in ns; a positive offset
means the flow reads more hold than sign-off. The aim is 20 ps plus the
largest offset of the group against the last round's reading.

=====================  ====  ================  ==============  ===========  =====  ==================
Endpoint group         Pins  Same database     Round 3 median  Round 3 max  Aim    Estimate min / max
=====================  ====  ================  ==============  ===========  =====  ==================
SRAM inputs            343   0.0000 / 0.0000   -0.0005         0.0289       0.049  -0.0370 / 0.1739
``u_acc0``             51    0.0000 / 0.0000   0.0003          0.0061       0.026  -0.0381 / 0.0208
``u_acc1``             50    0.0000 / 0.0000   0.0002          0.0004       0.020  -0.1532 / 0.0340
``u_acc2``             50    0.0000 / 0.0000   0.0005          0.0080       0.028  -0.0054 / 0.0622
``u_acc3``             56    0.0000 / 0.0000   0.0000          0.0019       0.022  -0.0112 / 0.1068
``u_acc4``             69    0.0000 / 0.0000   0.0033          0.0033       0.023  0.0004 / 0.1278
``u_bist``             6     0.0000 / 0.0000   0.0000          0.0000       0.020  -0.0023 / 0.0116
``u_combiner``         48    0.0000 / 0.0000   0.0000          0.0051       0.025  -0.0390 / 0.0346
``u_core_por_sync``    1     0.0000 / 0.0000   0.0000          0.0000       0.020  0.0004 / 0.0004
``u_core_queue_sync``  1     0.0000 / 0.0000   0.0000          0.0000       0.020  -0.0009 / -0.0009
``u_core_sync``        1     0.0000 / 0.0000   0.0000          0.0000       0.020  0.0003 / 0.0003
``u_history``          258   0.0000 / 0.0000   -0.0000         0.0221       0.042  -0.1540 / 0.0718
``u_link_por_sync``    1     0.0000 / 0.0000   0.0000          0.0000       0.020  0.0020 / 0.0020
``u_link_queue_sync``  1     0.0000 / 0.0000   0.0000          0.0000       0.020  0.0049 / 0.0049
``u_link_rx``          19    0.0000 / 0.0000   0.0000          0.0008       0.021  -0.0014 / 0.0165
``u_link_sync``        1     0.0000 / 0.0000   0.0000          0.0000       0.020  0.0221 / 0.0221
``u_record``           36    0.0000 / 0.0000   0.0000          0.0001       0.020  -0.0008 / 0.0445
``u_result_port``      150   0.0000 / 0.0000   -0.0002         0.0000       0.020  -0.0546 / 0.0788
``u_sequencer``        311   0.0000 / 0.0000   0.0000          0.0091       0.029  -0.1515 / 0.0659
``u_spi``              417   -0.0001 / 0.0001  0.0000          0.0048       0.025  -0.1241 / 0.0876
``u_subsum_fifo``      146   -0.0001 / 0.0000  0.0000          0.0014       0.021  -0.0122 / 0.0703
scan inputs            3041  -0.0001 / 0.0001  0.0000          0.0063       0.026  -0.1553 / 0.1923
=====================  ====  ================  ==============  ===========  =====  ==================

On one database the ECO's reading equals sign-off's within 0.1 ps at all
5,069 endpoints that both read below 0.3 ns: extraction, scaling and
constraints agree. Between the last round's reading and the final layout
the SRAM inputs lose up to 29 ps and the history rows up to 22 ps, every
other group 9 ps or less. ``repair_timing`` takes one margin, so the ECO
aims at the largest group's aim, 0.05 ns, in place of 0.08 ns. The
placement estimates spread from 0.155 ns less to 0.192 ns more hold than
sign-off by endpoint, so no margin of the tree stage follows from them
group by group; ``HOLD_SLACK_MARGIN`` keeps 0.08 ns and leaves the rest to
the ECO, which reads the extracted layout.

The result port is not in the table: the ECO leaves it out of its repair,
and its own session times it on the extracted layout with the fast corner
alone, aimed at +20 ps (record "Result-port hold at its cause").

3 Changes and their causes
==========================

===================================  ==============================================  ==========
Change                               Cause (section)                                 Commit
===================================  ==============================================  ==========
``clock_resize.tcl``: every buffer   940 tree buffers all 16x, 12.25 mW; leaves of   c9818c0
of the register tree (the tree       36 fF with the same cell as nodes of 232 fF
builder's, the fanout and gate       (1.2, 1.3)
buffers) sized to its loads before
the balance pass
Tree built without dummy loads       227 dummy loads, 0.44 mW, balancing what the    8e7888a
(``-dont_use_dummy_load``)           balance pass balances (1.2)
ECO: clock buffers whose loads see   the typical-corner clock slew bar of 150 ps on  9680baa,
more than the tree's slew aim go     the routed wires of a smaller tree; the         24d98d1
one size up; parasitics read again   resize stopped the next ``insert_buffer``
after a resize                       with EST-0104 in the first trial
ECO: power recovery in the first     4.92 mW of combinational logic (1.5)            9680baa,
round, then setup repair at once                                                     1f35c2e
ECO: setup repair aims at 0.22 ns    the release's setup floor of +0.200 ns          9680baa
ECO: hold repair aims at 0.05 ns     the correlation (2)                             8e7888a
ECO: hold repair keeps setup at      attempt 1 signed off at +0.149 ns of setup      162f7ac
0.22 ns                              (4.2)
Stage keys without Python caches     a GDS step changed every stage key (4.2)        9680baa
GDS: Metal3 filler squares over the  Metal3 at 24.935% in one window against the     c4dd883
standard cells                       25% of MFil.h (4.3)
Floorplan check: the ``scan_en``     the power recovery swapped a buffer of the      a3c2c22
trace follows the kit's delay gates  ``scan_en`` tree for a delay gate (4.3)
Liberty views: each pin's timing     the release run failed ``rebuilt`` on the       8c9dfe6
groups in one order                  order of the timing groups (5.1)
===================================  ==============================================  ==========

The fanout limit of 8 and the order by name of the tree stage are kept: the
sizing pass takes the buffers by depth and then by name, and changes only
drive strengths. It runs before ``clock_finish.tcl`` aims the SRAM taps, so
the taps are aimed on the resized tree.

4 Runs
======

4.1 The tree stage
------------------

Scratch variants of the tree stage on the placement of ``split_1_0_1``
(``do-4_1_cts`` alone, ``NUM_CORES=4``, estimated parasitics, both corners;
clock slew from ``clock_survey.tcl`` at the typical corner). ``exp0`` has
the SHA-1 of ``release_1_0_1``'s tree database; ``exp1`` and ``exp2`` have
those of attempts 1 and 2 (4.2, 4.3).

=============================================  ==============  ==============  ==============
Figure                                         ``exp0``        ``exp1``        ``exp2``
                                               (release        (sized)         (sized, no
                                               1.0.1)                          dummy loads)
=============================================  ==============  ==============  ==============
Clock tree cells, area                         1,353,          1,467,          1,247,
                                               48,102 um2      16,516 um2      13,873 um2
16x buffers                                    984             59              39
Clock tree power, slow, estimated              14.65 mW        7.81 mW         7.18 mW
Core clock arrival, slow, min / mean / max     2.702 / 2.883   2.855 / 2.982   2.846 / 2.977
                                               / 2.996 ns      / 3.113 ns      / 3.110 ns
Core clock skew, all / ungated / gated         0.295 / 0.183   0.258 / 0.158   0.264 / 0.168
                                               / 0.264 ns      / 0.258 ns      / 0.264 ns
Balance delay cells                            135             250             257
Cells added by repair after the tree           588             517             510
Setup / hold after repair, both corners        -0.017 /        +0.090 /        +0.086 /
                                               +0.080 ns       +0.080 ns       +0.076 ns
Worst clock slew, typical, register /          0.117 /         0.117 /         0.117 /
clock gate pins                                0.134 ns        0.133 ns        0.132 ns
=============================================  ==============  ==============  ==============

The sizing pass left 35 of 965 buffers at 16x, those on the long nets of
the upper levels, and put 279 at 1x, 470 at 2x, 143 at 4x and 38 at 8x
(``exp2``). The smaller leaves made the deep ungated tree slower, so the
balance pass delayed more of the gated branches: 257 delay cells in place
of 135.

4.2 Attempt 1: the sized tree and power recovery
------------------------------------------------

Run ``recovery_a``: ``make signoff NUM_CORES=8`` in the working build on
commit 24d98d1 (the sized tree, dummy loads kept, the ECO's hold aim
0.08 ns, power recovery in the first round with no setup repair after it).
Its sign-off run was stopped by hand during DRC and LVS, after every other
check had run, so it wrote no ``report.json``; the figures below are read
from its power table, its timing tables and ``make power-split``.

- The resizer's power recovery took 990 cells down a size and the worst
  setup slack of the first round from +0.426 to -0.056 ns: it does not hold
  the margin that it is given (``-setup_margin 0.25``). The second round
  read -0.34 ns extracted and repaired it; the third round started at
  +0.22 ns.
- Setup at sign-off: +0.149 ns in ``func`` and ``bist`` (slow corner,
  ``u_acc4`` ``sum[22]`` to ``best_value[12]``), below the floor of
  +0.200 ns. The worst path holds a 0.65 ns hold delay cell
  (``hold14251``, ``sg13g2_dlygate4sd3_1``) behind the ``sum`` register,
  whose output feeds the SRAM's data input as well; the ECO's hold repair
  had no setup margin.
- Hold: +0.0319 ns at ``res_d[2]`` (fast corner, ``func`` and ``bist``);
  ``shift`` +0.0816 ns.
- Power: the table holds 44.95 mW, with the SRAM access power of the
  configuration (12.54 mW) 57.49 mW, against 64.23 mW. Clock power
  7.74 mW (the clock network 7.22 mW and the clock delay cells
  0.52 mW) against 14.28 mW; tree buffers 5.99 mW against 12.25 mW.
- Cells that fix hold: 0.660 mW against 0.572 mW in release 1.0.1, because
  the balance delay cells rose from 135 to 250 (0.52 mW against 0.44 mW).
- Clock slew at register pins, typical corner: 128.3 ps
  (``clock_survey.tcl`` with sign-off's typical SPEF).

Two changes followed: setup repair at once after the power recovery, and
a setup margin of 0.22 ns for the hold repair (attempt 2).

While this run's build was kept, KLayout wrote Python byte-code caches into
the kit for the first time (the GDS step of ``split_1_0_1``); the stage
keys hashed the kit with them, and the next ``make`` ran the whole flow
again from synthesis. ``flow_key.sh`` now leaves the caches out. That rerun was
stopped during global routing; the databases it had written again
(synthesis to the tree) had the same SHA-1 as before, their stamps were
written by hand from ``make key-STAGE`` with the new script, and the key of
detailed routing then equalled the stamp of the build made before the
caches existed, so the run went on from its routed database.

4.3 Attempt 2: no dummy loads, the correlated hold aim, setup kept
------------------------------------------------------------------

Run ``recovery_b``: the sized tree without dummy loads, the ECO's hold aim
0.05 ns with a setup margin of 0.22 ns, setup repair right after the power
recovery.

A first build of it, on commits 1de4bda and then 08264d4 in a checkout of
its own (their flow is that of 77862f0 on main), reached the port session
and was lost with its machine before it wrote its views. Round 3 of that
build split two clock nets over the fanout limit and then stopped with
EST-0104 in ``repair_design``: a split made in the database leaves the SPEF
parasitics as inconsistent as a resize, and the parasitics were read again
only after a resize. With them read again after either (08264d4, 77862f0),
its third round ran.

``make signoff NUM_CORES=8`` was then run from an empty build folder on
e90a649, whose flow is that of 77862f0, from 00:46 on 2026-12-23. Its ECO
rounds read as those of the first build:

- Round 1: 16 clock buffers one size up on their routed loads; the power
  recovery took 1,095 cells down a size and the worst setup slack from
  +0.47 to -0.01 ns, and the setup repair that follows took it back to
  +0.24 ns; hold repair put in 60 cells for 120 endpoints.
- Round 2 read -0.08 ns extracted; ``repair_design`` (89 buffers at SRAM
  inputs among them) left no setup path below 0.22 ns; 2 hold cells for 17
  endpoints.
- Round 3 read +0.32 ns; two clock nets over the fanout limit were split;
  no setup path below 0.22 ns; the hold repair left 20 endpoints to the
  port session and the hold aim.
- Port session: ``res_valid`` read -0.014 ns and ``res_d[3]`` +0.013 ns on
  the extracted layout before the port pass, which stepped the cell ahead
  of each pad up to ``sg13g2_dlygate4sd1_1`` (+0.037 and +0.064 ns).

The GDS stage then stopped on the kit's density rules: in the 800 um window
at (800, 1200) um over the spine, Metal3 and its filler covered 24.935%
against the 25% of MFil.h (``scripts/density_check.sh``). Metal3 routing
held 21.1% of the window and the flow's 2 x 5 um fill 3.8%: with the
smaller clock tree less Metal3 is routed there, and the flow's fill fits
between the router's wires in few places. ``scripts/gds_finish.py`` now
also puts 2 um squares of Metal3 filler (MFil.a1) wherever the layer is
free over cells that hold none of it, 1 um from any Metal3 shape and from
TRANS (c4dd883); on the same final database the window then holds 25.04%
and the density deck passes. ``make signoff`` went on from the GDS stage.

Its sign-off (the committed views still those of release 1.0.1, so
``rebuilt`` failed, and ``record`` failed on the figures that changed)
passed every other check but the ``routing`` ``tool:`` row, the four goals
of release 1.1 among them. Its final report failed twice:

- 31 clock gates "do not take scan_en". The power recovery swapped a repair
  buffer of the ``scan_en`` tree (``wire13718``) for
  ``sg13g2_dlygate4sd3_1``, a buffer of less drive and power, and the
  check's trace followed ``sg13g2_buf_*`` only. It now follows the kit's
  delay gates too (a3c2c22), and ``make probe-scan-enable`` puts an
  inverter ahead of one clock gate's test pin in a copy of the final
  database, on which the check fails and names that gate. Scan shift
  through every chain passed on this database at both corners.
- "The proposed core leaves 175.7 um under the macro columns, a channel
  needs 180.0": the report sizes a core for 53% utilization from the cell
  area, for comparison with the frozen outline, and with 34,000 um2 less
  cell area that core is too short for the south channel. The outline is
  frozen by the specification and is kept; the utilization of the layout
  is 51.8%, inside 51% to 55%. The check stays as it is and this is listed
  as a miss.

The views of this run are committed (caf96b3), with the pad order, whose
pad positions are unchanged. The release run (section 5) builds the same
databases from an empty folder.

4.4 Results of the attempts
---------------------------

Sign-off figures (slow corner for setup and power, fast for hold, the
aligned-close workload, ``power.macro_mw`` counted):

===========================================  =============  ==============  ==============  ==============
Figure                                       Release 1.0.1  ``recovery_a``  ``recovery_b``  Release 1.1
                                                                                            target
===========================================  =============  ==============  ==============  ==============
Clock power (``clock_power_mw``)             14.28 mW       7.74 mW         6.97 mW         <= 9.0 mW
Power at the aligned close (``power_mw``)    64.23 mW       57.49 mW        56.67 mW        <= 58.0 mW
Worst hold, every mode and corner            +0.0223 ns     +0.0319 ns      +0.0394 ns      >= +0.020 ns
Worst setup, ``func`` and ``bist``, slow     +0.221 ns      +0.149 ns       +0.309 ns       >= +0.200 ns
Cells that fix hold (power)                  0.572 mW       0.660 mW        0.651 mW        below 0.572 mW
Clock slew at register pins, typical         129.3 ps       128.3 ps        136.9 ps        <= 150 ps
Utilization                                  52.6%          \-              51.8%           51% to 55%
===========================================  =============  ==============  ==============  ==============

``recovery_a``'s figures are read from its power table and timing tables,
as section 4.2 says; ``recovery_b``'s are its sign-off's. Both attempts
meet the clock power and power targets; ``recovery_a`` missed the setup
floor, ``recovery_b`` meets setup and hold as well. In both, the cells that
fix hold cost more than in release 1.0.1 (section 5.3): that target is
missed.

5 Release run
=============

5.1 Run
-------

Run ``release_1_1``: ``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` on a
clean clone of a3c2c22 with an empty build folder (a plain folder) and the
specification's lock beside it, from 03:28 to 05:57 on 2026-12-23
(2 h 29 min; views at 05:20). Every database from synthesis to the final one
has the SHA-1 of ``recovery_b``'s (``5_route.odb`` 5c17db7abeb5,
``6_final.odb`` b1ee26698a8b); the GDS differs from that of ``recovery_b``
only in the dates of its structure headers (2,400 bytes).

Its verdict is SIGNOFF FAIL: 28 checks passed, ``routing`` stays open on
its ``tool:`` row, and ``rebuilt`` failed. The three Liberty views that it
built held the timing groups of some pins in another order than those of
``recovery_b`` that a3c2c22 commits (102 entries a view: the
``rising_edge`` and ``falling_edge`` arcs of ``res_clk``, and the setup
and hold groups of some inputs), with the same values; OpenROAD's
``write_timing_model`` orders them differently from one session to the
next, although the database and the SPEF are the same. With each pin's
groups sorted (``scripts/liberty_order.py``, 8c9dfe6) the views of both
builds are equal byte for byte; ``make views-build`` at 8c9dfe6 in the
release run's folder wrote them again, and ``signoff run --only rebuilt``
passed its 7 items. A whole release run of 8c9dfe6 was not made in this
session.

Of the nine steps of ``make signoff``, seven passed; the sign-off step
failed as above, and the final report on its outline proposal alone
(section 4.3). The four goals of release 1.1 passed in the sign-off
command, with the figures of ``recovery_b``.

5.2 The clock network before and after
--------------------------------------

Split by part as in section 1.2 (``make power-split`` on the final database
with sign-off's slow SPEF and power table):

==================  =============  =============
Clock network part  Release 1.0.1  Release 1.1
                    cells, mW      cells, mW
==================  =============  =============
tree buffer         940, 12.254    942, 5.656
dummy load          227, 0.443     0, 0
balance delay       135, 0.437     257, 0.532
fanout buffer       20, 0.426      20, 0.106
clock gate          83, 0.257      83, 0.215
SRAM trunk          2, 0.232       2, 0.239
SRAM tap            13, 0.105      13, 0.106
pad buffer          2, 0.075       2, 0.076
link capture tree   7, 0.023       7, 0.022
mux drive buffer    1, 0.015       1, 0.014
gate buffer         4, 0.004       4, 0.001
link edge delay     3, 0.003       2, 0.002
clock mux           2, 0.002       2, 0.002
antenna diode       4, 0.000       16, 0.000
all                 1443, 14.277   1351, 6.970
==================  =============  =============

The sum of the parts equals sign-off's ``clock_power_mw`` (6.970 mW) to the
microwatt. The switching power of the clock nets by the capacitance it
charges: register and SRAM clock pins 0.924 mW (0.923), input pins of clock
cells 0.457 mW (1.562), wire 3.061 mW (3.038); the figures in brackets are
those of release 1.0.1. The input pins of the smaller buffers take a third
of the power; the wire stays as routed.

The tree buffers by level, as in section 1.3:

=====  =======  ======  =====  =====  =====  =====  ===========  ============  ========
Level  Buffers  16x     8x     4x     2x     1x     Mean fanout  Mean load fF  Total mW
=====  =======  ======  =====  =====  =====  =====  ===========  ============  ========
2      2        1       \-     \-     \-     1      2.5          79.6          0.037
3      2        2       \-     \-     \-     \-     4.0          276.0         0.104
4      11       8       \-     1      \-     2      4.3          163.9         0.360
5      12       5       5      2      \-     \-     4.2          140.8         0.320
6      32       3       6      16     7      \-     3.3          70.3          0.370
7      86       8       3      40     29     6      3.5          57.7          0.761
8      184      15      14     31     74     50     4.2          49.5          1.269
9      390      3       3      36     245    103    5.7          33.9          1.859
10     198      \-      1      3      100    94     4.3          24.0          0.565
11     25       \-      \-     \-     9      16     2.8          14.2          0.012
all    942      45      32     129    464    272                               5.657
=====  =======  ======  =====  =====  =====  =====  ===========  ============  ========

The fanout limit of 8 holds on every clock net, and the tree's depth is
that of release 1.0.1 (levels 2 to 11). 45 buffers stay at 16x, on the long
nets of the upper levels; the leaves are mostly 1x and 2x.

Insertion delay and skew by branch, slow corner, sign-off's SPEF (late
arrival of the rising edge at the clock pins, ``clock_survey.rpt``):

=============================================  =====  ==============  =====  ==============  =====
Branch                                         Pins   1.0.1 (ns)      Skew   1.1 (ns)        Skew
=============================================  =====  ==============  =====  ==============  =====
``clk``, ungated registers                     1591   2.317 - 2.744   0.427  2.389 - 2.725   0.336
``clk``, gated branches                        1758   2.188 - 2.650   0.462  2.164 - 2.653   0.489
the widest ``u_history`` row gate              304    2.188 - 2.509   0.321  2.164 - 2.652   0.489
``lnk_clk``, ungated                           132    1.442 - 1.500   0.058  1.553 - 1.739   0.186
``spi_sclk`` (divided)                         156    1.461 - 1.475   0.014  1.570 - 1.733   0.163
SRAM clock pins (taps), 13 ports               13     0.989 - 1.817   0.828  0.977 - 1.910   0.933
=============================================  =====  ==============  =====  ==============  =====

The ungated ``clk`` tree is balanced better than before, the gated
branches about as well; the small trees of ``lnk_clk`` and ``spi_sclk``
spread more with small buffers, inside the port skew bars (sign-off's
``port_skew_ns`` 0.389 ns against 0.6 and 1.2 ns). The SRAM taps, aimed on
the resized tree, lead their registers by 0.600 to 1.041 ns at the slow
corner (0.57 to 1.08 ns in release 1.0.1); every macro's read, write and
hold slack in the final report stays positive; the least hold at an SRAM
input is +0.062 ns at the fast corner (``u_acc0`` ``A_DIN[21]``).

Clock slew at the typical corner (``make clock-survey``): 136.9 ps at a
register pin (129.3 ps), 59.5 ps at an SRAM clock pin (54 ps), and up to
258 ps at the clock pins of three clock gates (355 ps); sign-off's
``clock_slew_ps`` reads register pins and gives 136.9 ps against 150.

5.3 Cells that fix hold before and after
----------------------------------------

=====================================  ==============  ==============
Kind, group                            1.0.1           1.1
                                       cells, mW       cells, mW
=====================================  ==============  ==============
clock delay cells: balance delay       135, 0.437      257, 0.532
clock delay cells: link edge delay     3, 0.003        2, 0.002
hold repair: SRAM inputs               266, 0.031      258, 0.030
hold repair: scan inputs               306, 0.031      258, 0.025
hold repair: ``u_result_port``         121, 0.018      103, 0.016
hold repair: ``u_spi``                 68, 0.000       13, 0.000
hold repair: ``u_subsum_fifo``         34, 0.001       27, 0.001
hold repair: other units               24, 0.004       14, 0.001
hold repair: several groups            135, 0.039      116, 0.036
port hold: result port                 8, 0.007        8, 0.007
all                                    1100, 0.572     1056, 0.651
=====================================  ==============  ==============

The hold repair cells fell from 954 to 789 (0.124 to 0.109 mW) with the
correlated aim of 0.05 ns, but the balance delay cells rose from 135 to 257
and cost 0.095 mW more: with smaller buffers the deep ungated tree arrives
later, and the balance pass delays more of the gated branches to meet it
(section 4.1). The cells that fix hold cost 0.651 mW against 0.572 mW: the
target of release 1.1, lower than 1.0.1, is missed. Two attempts were run;
a third, which would have to balance the gated branches with fewer delay
cells (a later tap point on the ungated tree, or gates placed deeper),
was not started.

The causes of section 1.4 stand as they were: the SRAM taps' lead, which
is not a cause to remove; the skew inside a clock branch on scan paths; and
the tree stage's repair in the flow's own mode, with ``test_mode`` free,
which adds cells that sign-off's modes do not need (``u_result_port``,
``u_subsum_fifo``, ``u_spi``). The last was not changed in this release.

5.4 The rest of the core
------------------------

Sign-off's split of the core: sequential power 10.88 mW (11.12 mW in
release 1.0.1), combinational 4.90 mW (4.92 mW), SRAM 17.10 mW
(``macro_power_mw`` with the access power counted, as before), pads
16.83 mW (16.83 mW). The resizer's power recovery took 1,095 cells down a
size in the first ECO round and the cell area fell from 607,900 to
573,437 um2, but nearly all of that is the clock tree (48,102 um2 of clock
tree cells at the tree stage in release 1.0.1 against 13,873 um2); the
logic's power fell by 0.02 mW. The cells that the recovery may take down
sit on paths with slack and switch rarely in the aligned close; the
logic's power is set by the combiner's adders, which the workload toggles
and which carry the worst paths. No SRAM access is left to stop (section
1.6), so the RTL is unchanged and ``power.macro_mw`` stays 12.54 mW.

5.5 Worst paths
---------------

Sign-off's reports of the release run:

- Setup, ``func`` and ``bist``, slow corner: +0.309 ns, ``u_acc2``
  ``sum[47]`` to ``best_value[8]`` (release 1.0.1: +0.221 ns, ``u_acc2``
  ``sum`` to ``best_value``); next, the BIST address to the ``u_acc3``
  macro, +0.370 ns.
- Hold, fast corner, ``func`` and ``bist``: +0.0394 ns at ``res_valid``,
  then ``res_d[2]`` +0.0443 ns and ``res_d[1]`` +0.0453 ns (release 1.0.1:
  +0.0223 ns at ``res_d[1]``); inside the core +0.0444 ns, a scan path from
  ``u_acc3`` ``g_lane[2].value[7]`` to an ``u_acc2`` SRAM check register.
- Hold, ``shift``, fast corner: +0.0444 ns on that scan path (+0.056 ns).
- Setup, ``shift`` at 25 MHz: +2.92 ns.

5.6 Pictures
------------

``clock_tree_release_11.png`` is the flow's picture of the ``clk`` tree of
the final database (arrival of each sink against its depth, written by the
final report stage of the ECO variant as ``cts_clk.webp.png``). No such picture
of release 1.0.1's tree was kept; its structure is in sections 1.2 and
1.3. ``route_release_11.png`` and
``route_release_11_small.png`` are the routed layout of the release run
(``make route-picture``), drawn as the earlier layout pictures, and
``route_release_11_drop_vdd.png`` and ``route_release_11_drop_vss.png`` the
static drop maps from its ``ir`` files (``scripts/drop_map.py``): VDD
0.34% (3.68 mV), VSS 0.27% (2.96 mV), worst near the east SRAM column.
