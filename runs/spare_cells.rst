===========
Spare cells
===========

Release 1.2 adds 76 groups of spare gates and flops to the layout of release
1.1, so that a later logic fix can be made in metal alone. The plan (the
mix, the number of groups and the tied clock pins of the spare flops) is
the specification's, section 14. This record gives the groups as the flow
placed them, what they cost, what the sign-off checks made of them, and the
clock-gate pins and tree-stage repeatability that the release carried.

1 Runs
======

The runs of this record are listed below.

==================  ======================================================  ========
Run                 What was run                                            Commit
==================  ======================================================  ========
``ref_764``         764ea7e on a clean clone, empty build folder, to the    764ea7e
                    global route (``make groute NUM_CORES=8``), on the
                    machine of the other runs
``spare_a``         the flow with spare cells from an empty build folder,   4e4a546
                    through the views (``make views NUM_CORES=8``); its
                    views are committed in 74e36b5
``release_1_2a``    ``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` on a      74e36b5
                    clean clone of 74e36b5 with an empty build folder,
                    stopped in its global route once ``spare_a`` had
                    shown the setup miss of section 7
``release_1_2b``    the same on a clean clone of abe2cb8 (a fourth ECO      abe2cb8
                    round), with the views of ``spare_a``
``extra_drc_1_1c``  the sign-off command's ``drc`` with the kit's extra     764ea7e
                    rule parts on the GDS of ``release_1_1c``
==================  ======================================================  ========

All ran on one machine: CPU "AMD EPYC" (15 cores), kernel 6.18.44, 48 GiB.

2 Groups in the layout
======================

``flow/tcl/spare_cells.tcl`` runs at the end of the hook after global
placement, once the chains are stitched. It writes the rows that the
keep-outs leave, with the last 50 um of each channel at the spine set
aside, and ``scripts/spare_sites.py`` covers them with sites within 190 um
(Manhattan). The placement log of ``spare_a`` gives:

.. code-block:: text

   spare_sites: 76 sites reach 33488 row points within 190 um (worst 189.7 um)
   spare_cells: 1368 cells in 76 groups, 1216 of them protected now

The groups by region are given in the table below. Channel 1 is the
southern channel (between ``u_hist2`` and ``u_hist3``), channel 2 the
northern one.

===========================  ======
Region                       Groups
===========================  ======
North band                   11
Beside ``u_fifo``            2
Beside ``u_rec`` (SPI edge)  3
Channel 2                    15
Spine                        10
Channel 1                    16
South band                   19
===========================  ======

.. image:: spare_groups_a.png
   :width: 500

The picture shows the macros, pads and spare cells of the final database
of ``spare_a`` alone (``make spare-picture``). Groups in the dense
middle of the spine are spread by legalization over up to about 40 um.

The spare check (``make spare-check``, a step of ``make signoff``) reads the
final database. On ``spare_a`` it gave every group complete, every input on
a tie cell of its group, no output connected and no spare pin on a scan
net:

.. code-block:: text

   Reach: 39580 cells, worst 194.0 um from u_core/u_history/u_hist1/sram_slew15321 to spare_g30, limit 200 um
   spare_check: PASS

It was seen to fail on a bad input: ``make probe-spare`` leaves input B of
``spare_g00_nand2_1_0`` floating on a copy of the final database, and the
check failed and named it (``FAIL  spare_g00_nand2_1_0/B is not tied by a
tielo cell of spare_g00``).

3 What the checks made of the spares
====================================

The sign-off command's ``structure``, ``equiv`` and ``rtl`` were run on the
global-route database of ``spare_a`` (with the flow's net renaming applied
to a copy, since only the final stage writes distinct net names), before
the release: all three passed, with no item or note about the spare cells.
``structure`` lists no constant output, unread input or undriven net for
them, and ``equiv`` and ``rtl`` pass with the 152 spare flops in the final
netlist.

The placement guard of CI found no spare flop pin among the unconstrained
endpoints: OpenSTA does not report the tied pins of a flop without a clock.
The guard prints ``0 tied spare flop pins set aside as endpoints``. ``make
probe-place-guard`` moves the data pin of ``spare_g00_sdfrbpq_1_0`` from
its tie cell to the ``scan_en`` net, and the guard then fails and lists
``spare_g00_sdfrbpq_1_0/D``. CI passed on 4e4a546, the first landing with
spares (11 passed, 0 failed). The scan simulation of CI sets the 152 spare
flops aside (``flops 3655, on chains 3655, spare flops set aside 152``) and
shifts the eight chains of 457 and 456 flops.

4 Reference build and repeatability
===================================

``ref_764`` rebuilt 764ea7e to the global route on this machine. Its stage
databases equal those of ``release_1_1c``, whose flow log prints the same
checksums (the first 12 hex digits of the SHA-1 are shown):

=======================  ==============  ==============
Database                 ``ref_764``     ``release_1_1c``
=======================  ==============  ==============
``1_synth.odb``          b13858d99fd3    b13858d99fd3
``2_floorplan.odb``      e8b83ec88529    e8b83ec88529
``3_3_place_gp.odb``     ba9f304f8280    ba9f304f8280
``3_place.odb``          6a6d8a86a201    6a6d8a86a201
``4_1_cts.odb``          4343371d0c75    4343371d0c75
``5_1_grt.odb``          fdce6a3f4801    fdce6a3f4801
=======================  ==============  ==============

``release_1_1c`` did not part from the earlier machine's builds at the tree
stage. The checksums that the records of release 1.1 gave for it
(``4_1_cts.odb`` cef0f505e320) are those of no file in its build folder;
they were wrong, and the records are corrected (run record "Releases").
From release 1.2 on, ``make signoff`` writes the CPU model, kernel, tool
versions and the SHA-1 of every stage database to
``build/build_record.txt`` (``scripts/build_record.sh``).

5 Before and after
==================

The table compares the reference with the spare cells at the tree stage and
the global route, both on this machine, with the flow's estimated
parasitics at the slow corner.

==========================================  ==============  ==============
Figure                                      ``ref_764``     ``spare_a``
==========================================  ==============  ==============
Tree stage, worst setup (both corners)      +0.118 ns       +0.135 ns
Tree stage, worst hold                      +0.080 ns       +0.081 ns
Tree stage, cells added by repair           487             405
Clock tree cells                            1,203           1,167
Clock tree power (slow, estimated)          7.03 mW         6.95 mW
Global route, usage                         10.65%          10.67%
Global route, overflow                      0               0
Global route, Metal2 / Metal3 usage         18.25% / 17.63% 18.28% / 17.51%
Global route, wire length                   3,299,529 um    3,309,422 um
Global route, worst setup after repair      +0.04 ns        +0.35 ns
Global route, total power (flow estimate)   193 mW          193 mW
==========================================  ==============  ==============

The spare groups take sites from the spine and channels without raising
the congestion: usage rose by 0.02 points and the wire length by 0.3%. The
worst path after the global route is a reset path in both
(``u_core/u_spi/ctrl_core_reset`` to ``u_core/u_sign_gen/signs[60]``).

6 Clock-gate clock pins
=======================

In ``release_1_1c`` the clock pins of ``u_acc4/u_sum_gate/u_cell`` and its
copy ``u_cell_part1`` saw 275 ps at the typical corner. Both hang on one
leaf of the tree builder, ``clkbuf_leaf_17_clk_in``, a 16x buffer whose
net also feeds the gate of ``u_acc3`` and a delay cell and spans 850 um
(259 fF of wire). A 16x buffer cannot be sized further, so the tree
stage's sizing left it above its aim (``10 of them 16x and above the
aim``). ``flow/tcl/clock_resize.tcl`` now halves the loads of each such
buffer by place and gives the far half a 16x buffer of its own at its
centre, then sizes the tree again. Clock gate clock pins are loads of the
sizing like register pins, at the slow-corner aim of 0.17 ns. In
``spare_a`` the pass split 8 buffers and left 3 above the aim:

.. code-block:: text

   clock_resize: 8 buffers 16x and above the aim, 8 of them split
   clock_resize: 954 buffers in 8 levels: ...; 3 of them 16x and above the aim of 0.17 ns

The ECO's clock loop was not changed: it steps buffers only, and a chain
ending in a delay gate on a gate's clock pin is still not resized there.

7 First build with spares
=========================

The sign-off command ran on ``spare_a`` (``signoff run signoff/scs_chip.toml``
on its final database, without the project's own steps of ``make
signoff``). It gave SIGNOFF FAIL on ``slack`` (and on the ``goals`` and
``record`` rows that carry its setup figure), with every other check
passing, DRC, LVS, ``gatesim``, ``structure``, ``equiv`` and ``rtl``
among them:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.5867 ns (at least 0), u_core/u_bist/bist_addr[0]$_DFFE_PN0P_/Q to
        u_core/u_acc3/u_sram/g_macro.u_macro/A_BIST_DIN[62]; 62 of 9395 endpoints miss, by 15.49 ns in all
   fail cell_area_um2: 5.9132e+05, recorded as 5.7595e+05 (within 1.15e+04)

The failing path fans ``bist_addr[0]`` out to the BIST data inputs of
``u_acc3`` through 1x buffers on routed loads of 270 to 280 fF, with
slews of 1.7 ns (``u_core/wire14574``, ``fanout15404``). Neither cell is
in that form in the database of the second ECO round (``fanout15404`` does
not exist there, and ``u_core/wire14574`` is a delay gate), so they come
from the third round, whose repair times its new cells on estimates and
whose result no later round extracts. Commit abe2cb8 adds a fourth round.
The ``record`` row compares with the figures of release 1.1: the cell area
grew by 15,370 um² (2.7%), 19,996 um² of it spare groups, against 2%
allowed; a release run renews the record.

The figures of ``spare_a`` beside those of ``release_1_1c`` are given below.

======================================  ================  ================
Figure                                  ``release_1_1c``  ``spare_a``
======================================  ================  ================
Worst setup, ``func`` and ``bist``      +0.523 ns         -0.587 ns
Worst hold, every mode and corner       +0.0464 ns        +0.0280 ns
Power at the aligned close              56.55 mW          56.19 mW
Clock power                             6.81 mW           6.49 mW
Clock slew at register pins, typical    128 ps            128 ps
Clock slew at clock-gate pins, typical  275 ps            151.9 ps
Cell area (sign-off)                    575,949 um²       591,320 um²
Utilization                             51.9%             52.25%
Static drop, VDD                        0.35%             0.35%
======================================  ================  ================

The clock-gate figure comes from ``make clock-survey`` with the sign-off
run's typical parasitics. The worst gate pin is still
``u_acc4/u_sum_gate/u_cell_part1`` on ``clkbuf_leaf_17_clk_in``, now with
four loads, 193 fF of wire and 846 um of extent. The tree stage read it
below the slow aim of 0.17 ns on estimated wires, so the new pass did not
split it, and the routed wire gives 1.9 ps over the bar.

8 Cost
======

The 76 groups hold 988 spare cells and 380 tie cells, 19,996 um² (3.4% of
the standard-cell area of ``spare_a``, 0.46 points of utilization). In the
sign-off power table of ``spare_a`` the 1,368 cells draw 0.72 uW, all of it
leakage, since no input switches. The clock tree draws no power for them,
because their clock pins are tied; the clock power fell from 6.81 to
6.49 mW with the changed tree (section 6).

9 Extra DRC rule parts
======================

``signoff/scs_chip_extra_drc.toml`` runs the ``drc`` check alone with the
kit's extra rule parts, with the limits of the release configuration and a
``patience`` of 40, on the build folder of a release run
(``-D build=...``). Run ``extra_drc_1_1c`` started it on the GDS of
``release_1_1c`` at 17:33 on 2026-12-23, beside the other runs. Every part
ended with no marker: parts 1, 2, 3 and 5 in 1,062 s, 715 s, 702 s and
441 s, and parts 0 and 4, which run flat on one thread each, at 21:31 and
21:42 (3 h 49 min and 4 h 0 min). The check passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 14949 s
   note: not counted: 639 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The GDS is that of ``release_1_1c``'s own build folder, so no comparison
with another build was needed. The extra parts were not run on a database
of release 1.2.

10 Release run of abe2cb8
=========================

``release_1_2b`` (21:45 to 01:18) built the routed database of ``spare_a``
again (``5_route.odb`` 7d5536327404). Its fourth ECO round read the miss of
section 7 on entry (``worst slack max -0.59``). The run gave:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout15437/X 306.9 fF (at most 300)
   PASS  slack        60 of 60 items passed, 297 s
   fail setup_slack_ns: 0.15576 (at least 0.2)
   SIGNOFF FAIL scs_chip (not signed off): 26 passed; failed: electrical, rebuilt, goals; open: routing
   xcheck: FAIL ... 152 unknown registers that are not data registers
   SDF ERROR: ... Unable to match ModPath B -> Y in scs_bist_tb.dut.g6.spare_g24_nand2_1_1
   FAIL  outline: the proposed core leaves 171.9 um under the macro columns, a channel needs 180.0
   7 passed, 4 failed

``rebuilt`` failed because the views of ``spare_a`` differ from those that
this run built at the setup constraints of ``lnk_d[3]`` and ``lnk_d[6]``,
by up to 3%. Power was 56.19 mW and hold +0.028 ns. The four-state check
reads the 152 spare flops, whose clocks are tied, as unknown registers, and
the BIST simulation could not apply its delay file at tied spare inputs.
These misses are open, and release 1.2 is not released.
