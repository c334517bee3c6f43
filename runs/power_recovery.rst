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

================  =========  =======  ==============================================
Unit              Registers  Logic    Note
================  =========  =======  ==============================================
``u_combiner``    2.483      3.076    sums of the hypotheses, the largest unit
``u_history``     1.872      0.176    history rows
``u_sequencer``   1.434      0.252
``u_subsum_fifo`` 0.693      0.062
``u_sign_gen``    0.656      0.113
``u_spi``         0.583      0.002    registers clocked but idle in the workload
``u_result_port`` 0.560      0.044
``u_acc0..4``     2.274      0.712    five accumulator channels
``u_record``      0.298      0.047
others            0.274      0.300    synchronizers, link receiver, BIST, top
================  =========  =======  ==============================================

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
