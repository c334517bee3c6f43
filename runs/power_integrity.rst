=====================================
Power integrity at the aligned close
=====================================

The sign-off run of ``eco_first`` (record "ECO on the first routed database")
passed its static drop check with 0.38% on VDD and 0.31% on VSS. Its power,
however, priced the SRAM accesses far too low, so the drop and the supply
currents were taken at too light a load. This record gives the cause, the
correction, the drop and the electromigration at the corrected load, and the
drop maps. The commands below were run, with ``FOLDER`` the sign-off folder of
``eco_first`` and ``SRAM`` that of ``eco_first_sram``.

.. code-block:: text

   scripts/sram_power.py FOLDER --csv sram_eco_first.csv
   scripts/em_check.py FOLDER/ir
   scripts/em_check.py FOLDER/ir --sram-power sram_eco_first.csv
   scripts/drop_map.py FOLDER/ir
   signoff run scs_chip.toml --only power,ir -j 4 --out SRAM
   scripts/sram_power.py SRAM --config scs_chip.toml --csv sram_eco_first_sram.csv
   scripts/em_check.py SRAM/ir --sram-power sram_eco_first_sram.csv

SRAM access power
=================

The sign-off power check prices each SRAM clock edge from the ``when``
conditions of the clock pin in the macro Liberty, weighed by the product of the
enable pins' duties as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were independent.
In this design the enables of one access rise together for one cycle, so a read
of a 512x64 macro with ``A_MEN`` and ``A_REN`` high for 14% of the time is
priced at 0.14 x 0.14 of its 55.88 pJ, not 0.14.

``scripts/sram_power.py`` reads the activity of the sign-off run, counts the
reads and writes of each macro in the measured window and prices them with the
kit's access energies at the slow corner. The window is 436037 to 466837 ns of
``+test=aligned_close``, the second close of a dwell, in which every closing
cell reads and writes all five accumulator macros. The lines below are its
output on ``eco_first``.

.. code-block:: text

   Window 436037 to 466837 ns of test=aligned_close, .../signoff_eco_first
   Macro                                          Reads  Writes  Both  Counted mW  Priced mW  Missing mW
   u_core/u_acc0/u_sram/g_macro.u_macro           512.0   512.0   0.0       2.031      0.556       1.475
   u_core/u_history/u_hist0/g_macro.u_macro       512.0     0.0   0.0       0.929      0.139       0.790
   u_core/u_history/u_hist4/g_macro.u_macro       512.0     6.0   0.0       0.942      0.142       0.800
   u_core/u_record/u_rec/g_macro.u_macro          517.0   518.0   0.0       1.079      0.302       0.777
   u_core/u_subsum_fifo/u_fifo/u_macro            515.0   513.0   0.0       0.588      0.156       0.433
   all SRAMs                                                               16.479      3.934      12.544

The other four accumulator macros equal ``u_acc0`` and the other history
macros ``u_hist0``. Two checks were made on scratch copies and are not
committed. The priced figure was compared with OpenSTA itself, on one instance
of each macro type carrying the sign-off activity of its pins, with and without
the clock pins' activity: the clock share came to 0.5562, 0.1386, 0.3017 and
0.1555 mW, equal to the script's. The counts were compared with a direct count
at every macro clock edge in a Verilator run of the RTL testbench
(``+test=aligned_close``), which gave the same 512, 517, 518, 513 and 515. That
RTL is the working tree's, whose combiner and sequencer differ from commit
``d35d5d7`` of ``eco_first``.

The configuration option ``power.macro_mw`` adds one figure to every instance
of a macro type, so the script gives the mean of each type. The sum over the
chip is then exact, but each accumulator macro gets 0.34 mW too little and
each history macro 0.34 mW too much. ``scripts/em_check.py --sram-power`` puts
that difference back where each macro sits.

.. code-block:: toml

   # Access power that the enable duties leave out, from the counted
   # accesses of the aligned close (scripts/sram_power.py)
   [power.macro_mw]
   RM_IHPSG13_1P_512x32_c2_bm_bist = 0.777
   RM_IHPSG13_1P_512x64_c2_bm_bist = 1.133
   RM_IHPSG13_2P_512x16_c2_bm_bist = 0.433

The script fails on inputs that would make the count wrong. On
``tests/cases/sram_power/men_duty``, where ``A_MEN`` is high for less time than
``A_REN``, it stops:

.. code-block:: text

   $ scripts/sram_power.py tests/cases/sram_power/men_duty --config tests/cases/sram_power/men_duty/config.toml
   sram_power: u_core/u_acc0/u_sram/g_macro.u_macro: A_MEN duty 0.05 is not that of A_REN or A_WEN (0.1, 0.1)
   SRAM POWER FAIL

The cases ``missing_pin`` (no activity for one enable) and ``bist_active`` (a
BIST enable high in the window) fail in the same way, and ``pass`` passes. On
``eco_first`` the script exits with SRAM POWER FAIL, because
``signoff/scs_chip.toml`` does not yet carry the lines above.

Static drop
===========

To see the drop at the corrected load, the sign-off power and drop checks were
run again on the ``eco_first`` database with the lines above added to a scratch
copy of the configuration (``signoff run --only power,ir``, run
``eco_first_sram``, with ``files.odb`` set to that database). Its activity is
the same as that of ``eco_first``, and its core power less the added figures is
the same 37.58 mW. The table below compares both runs. The drop at 1.25 times the load is the
measured drop times 1.25, since static drop is linear in the load current.

==========================  ====================  ====================  =========
Figure                      ``eco_first``         ``eco_first_sram``    Limit
==========================  ====================  ====================  =========
core power (pads left out)  37.58 mW              50.12 mW              \-
SRAM power                  4.56 mW               17.10 mW              \-
VDD drop                    0.382% (4.13 mV)      0.467% (5.05 mV)      1.6%
VSS drop                    0.307% (3.32 mV)      0.364% (3.93 mV)      1.6%
VDD drop at 1.25x           0.478%                0.584%                2%
VSS drop at 1.25x           0.384%                0.455%                2%
==========================  ====================  ====================  =========

Scaling the ``eco_first`` drop with the core power (times 1.334) would have
given an estimate of 0.51% and 0.41%. The solved drop rises less, because the
added SRAM current enters the macros along the east and west core edges, close
to the ring and the pads. The worst VDD drop of ``eco_first_sram`` leaves 12.2
mV of the 17.3 mV budget, and its VSS drop 13.4 mV.

The sign-off feeds each rail at the TopMetal2 bond pads of its six pads. The
table below lists the pads with the centres of their supply pins.

=========================  ==================  =========================  ==================
VDD pad                    Pin centre (um)     VSS pad                    Pin centre (um)
=========================  ==================  =========================  ==================
``u_pad_vdd_w0``           (210, 1085)         ``u_pad_vss_w0``           (207, 1175)
``u_pad_vdd_w1``           (210, 1265)         ``u_pad_vss_w1``           (207, 1355)
``u_pad_vdd_s1``           (1250, 210)         ``u_pad_vss_s1``           (1160, 207)
``u_pad_vdd_s0``           (1520, 210)         ``u_pad_vss_s0``           (1430, 207)
``u_pad_vdd_e1``           (2470, 1175)        ``u_pad_vss_e1``           (2473, 1085)
``u_pad_vdd_e0``           (2470, 1355)        ``u_pad_vss_e0``           (2473, 1265)
=========================  ==================  =========================  ==================

In ``eco_first`` the worst VDD pin is ``clkbuf_1_1_0_clk_in`` at (1519, 1531)
and the worst VSS pin ``clkload19`` at (1519, 1512). The middle 90% of the
combiner's cells lie within (787, 937) to (1514, 1637), so both sit on the
east edge of the combiner, in the spine beside the joint of ``u_acc1`` and
``u_acc2``, 967 um from the nearest VDD pad (``u_pad_vdd_e0``) and 986 um from
the nearest VSS pad. The combiner's own worst pins drop 4.11 mV and 3.29 mV.
In ``eco_first_sram`` the worst VSS pin stays there (3.93 mV), while the worst
VDD pin moves to ``clkbuf_5_29_0_clk_in_regs`` at (1683, 2219), in the north
band beside ``u_rec``, the part of the core farthest from the pads. The combiner then drops 5.02 mV on VDD, and the map is flat
within 0.5 mV over the spine and the north band.

The maps below show ``eco_first``. They were written by
``scripts/drop_map.py`` from the sign-off files ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, at 6 um per pixel, each pixel the worst pin within it.
Grey boxes are the macros, white squares the supply pads of the rail, the
dashed box the middle 90% of the combiner's cells and the red cross the worst
pin.

.. image:: drop_map_vdd.png
   :width: 400

.. image:: drop_map_vss.png
   :width: 400

Electromigration
================

``scripts/em_check.py`` judges every segment and via row of the sign-off
current files against the DC limits of the technology LEF at 1.25 times the
current. It now reports the worst item and the count of each layer and each
via kind (the via arrays of the routed DEF), takes a via row as shared by all
cuts of its array where the solver kept the array as one connection and as one
cut where it split it, and with ``--sram-power`` scales the currents to the
counted SRAM power. The table below gives the worst use of the main items in
three checks: the ``eco_first`` currents as solved, the same currents scaled
to the counted SRAM power (an estimate, with the items within each SRAM's
outline scaled by 3.4 to 4.8 and the rest by 1.334), and the
``eco_first_sram`` currents with each SRAM's remaining difference (up to 1.20)
applied.

================================================  =============  =============  ==================
Item (VDD unless named)                           ``eco_first``  scaled         ``eco_first_sram``
================================================  =============  =============  ==================
Metal1 rail                                       37.5%          50.1%          48.2%
Metal1 rail, VSS                                  36.2%          48.3%          36.2%
Via1 to Via4, rail stack under a strap            3.5%           4.6%           3.5%
Via1 to Via4, rail stack at the ring              15.4%          20.5%          19.8%
TopVia1, rail stack                               2.5%           3.3%           2.5%
Via4, 512x64 and 512x32 supply pin                1.2%           5.3%           1.9%
Via4, 512x16 supply pin                           3.6%           12.6%          6.0%
Metal4, SRAM supply pin                           4.2%           10.6%          5.7%
Metal5 strap over the SRAMs                       4.9%           16.9%          8.1%
TopVia1, Metal5 strap to TopMetal1                6.0%           23.7%          10.0%
TopMetal1                                         2.5%           6.2%           3.3%
TopVia2, strap crossing                           2.9%           10.9%          4.6%
TopVia2, ring to pad connection                   20.2%          27.0%          26.8%
TopMetal2                                         4.8%           17.9%          7.6%
================================================  =============  =============  ==================

All three pass the 70% limit. The worst item is a standard-cell rail where it
leaves the west ring stack at (341, 1312), at 48.2% (0.212 mA in a 0.44 mA
rail). The periphery supply pins of the 512x64 macros are 38.8 um tall, so one
or two Metal5 straps cross each, and their via arrays have 24 cuts. Even if
the whole corrected power of an accumulator macro (2.08 mW, so 2.40 mA at 1.25
times the load) entered through one such array, it would use 25% of the
array's limit. The ring stacks are judged one cut per row, because the solver
split each of their 24-cut arrays into several connections.

The lines below are the head of the ``eco_first_sram`` check.

.. code-block:: text

   SRAM access power from .../sram_eco_first_sram.csv: currents times 1.000 outside the SRAM outlines and
   within each outline times the larger of that and its own factor, 0.745 to 1.197
   Net    Item                                     Count   Use %        mA  Limit mA  Size             Location
   VDD    Metal1                                  238747    48.2    0.2120     0.440  0.440 um wide    (340.665, 1311.660) to (346.835, 1311.660)
   VDD    TopVia2:via6_7_10000_13330_6_5_1960_1960      37    26.8    2.6815    10.000  1 of 30 cuts     (2341.840, 1242.055) to (2341.840, 1244.995)
   VDD    310153 of 335191 segments and vias judged
   EM PASS

Not checked
===========

The drop and the currents at the corrected load come from the scratch run
``eco_first_sram``, not from a whole sign-off run. The committed configuration
does not carry ``power.macro_mw`` yet, so the next whole run still prices the
SRAMs low. About 25,000 Metal1 segments per rail lie off the DEF's wiring. They
are the solver's links from the rails to the cell pins and are listed but not
judged; the largest carries 0.175 mA. The DC limits of the LEF name no
temperature. The per-cut sharing assumes an even split among the cuts of an
array. Access energies are Liberty's and include no glitch power. The BIST
window was not analysed here.
