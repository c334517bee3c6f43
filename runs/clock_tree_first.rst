=====================================
First clock trees and SRAM clock taps
=====================================

The clock trees were built on the stitched placement of the run "Scan
chains stitched by place" with ``make cts`` at ``NUM_CORES=8``.

The tree builder ran with a cluster size of 8, and every clock buffer came out as
``sg13g2_buf_16``. The SRAM clock pins were taken off their nets before the
trees were built and hung back on afterwards, each macro from a buffer of
its own that is fed from a point of the register tree about 0.5 ns ahead of
the registers around its pins. Timing was then repaired once at both
corners with a hold margin of 0.03 ns. Six runs of the stage decided the
scripts. All figures use placement parasitics.

.. image:: clock_tree_first.png
   :width: 480

Runs
====

The first run fed three taps from other macros' taps, because a tap net was
itself taken for a tree point, and two macros were clocked after their
registers. The taps now pick only points of the register tree that feed no
clock gate, each point feeds one tap at most, and a tap that lands more
than 150 ps off its target tries three more points by measurement. The
delay model of a tap was set from the measured wire and buffer delays
(80 ps a millimetre from a 16x buffer, 150 ps in the tap buffer, and about
as much again from the load that the tap adds to its point).

The leads then came closer to the plan, but the hold buffers did not fall.
After repair in the fourth run, the endpoints within 0.2 ns of a hold miss
were these, by pin:

.. code-block:: text

   SCD 1483   D 632   A_DIN 226   A_ADDR 10   A_BIST_ADDR 5   RESET_B 4

Most hold buffers sit on scan and functional paths between branches of the
core clock. The register tree of ``clk_in`` was 14 buffers deep with a
buffer every 100 um, and its 1,591 ungated registers arrived 0.5 to 1.1 ns
after the 40 gated branches. A buffer every 200 um made the register tree 9
buffers deep and cut the hold buffers to 931, but the roots of the SPI
tree and of several gated trees then drove 16 to 32 buffers, against the
fanout limit of 8. The last run puts a buffer every 150 um: the register tree is
12 buffers deep, and no clock net drives more than 8 pins.

Results
=======

The table below compares the first and the last run of the stage.

=====================================  ===================  ===================
Figure                                 First run            Last run
=====================================  ===================  ===================
Buffer distance                        100 um               150 um
Clock buffers                          1,191                1,101
Clock nets driving more than 8 pins    not counted          0
SRAM leads within 0.1 ns of 0.5 ns     8 of 13              10 of 13
Smallest and largest SRAM lead         -0.144 / 0.585 ns    0.117 / 0.666 ns
Hold buffers                           1,339                1,001
Core clock arrival, min / mean / max   2.29 / 3.09 / 3.88   2.33 / 2.95 / 3.75
Setup WNS / TNS, slow alone, func      not timed            +0.36 ns / 0 ns
Hold WNS, slow alone, func             not timed            +0.05 ns
Hold WNS, fast alone, func             not timed            +0.03 ns
Cell area (utilization with macros)    not taken            601,354 um² (54.6%)
=====================================  ===================  ===================

The worst setup path of the last run reads an accumulator lane into its
best-value register (``u_acc3/best_value[10]``). The worst hold at the fast
corner is a scan input of an accumulator read register
(``u_acc0/u_sram/rdata[5]/SCD``) and the FIFO macro's data input, both at
+0.03 ns. The result port, which the repair leaves out as the next section
explains, passes by 0.04 ns.

Tree
====

Arrivals at the register clock pins at the slow corner in the last run,
with the clock edge included (the falling-edge link flops add 10 ns):

.. code-block:: text

   tree                                pins     min   mean    max spread
   clk_in                              3349   2.332  2.948  3.746  1.414
   res_clk_out                          150   3.836  4.451 12.603  8.767
   u_core/serial_clk                    156   5.156  5.162  5.173  0.017

   Registers on port paths
   link                                  18   3.855  8.679 12.603  8.748
   result                                 9   3.865  3.878  3.883  0.017
   spi                                   33   5.156  5.159  5.163  0.006

These are taken in the flow's own mode, in which ``test_mode`` is free and
``clk`` also reaches the link and SPI trees through their clock muxes, so
each figure is the later of the two clocks. The result and SPI port
registers lie within 17 and 6 ps of each other. The link capture flops are
spread by their two edges only.

SRAM taps of the last run (leads in ns):

.. code-block:: text

   u_acc0   0.474    u_acc1   0.483    u_acc2   0.486    u_acc3   0.425
   u_acc4   0.117    u_hist0  0.528    u_hist1  0.482    u_hist2  0.435
   u_hist3  0.474    u_hist4  0.329    u_rec    0.528
   u_fifo   0.666 (res_clk_out)        u_fifo   0.432 (clk_in)

Forwarded clock
===============

With both corners loaded in one session, the fast-corner hold check at
``res_d`` and ``res_valid`` takes ``res_clk``'s latency from the slow
corner (5.76 ns) against fast data, and reads -3.27 ns. Timed with the fast
corner alone, as sign-off times it, the same check passed by 0.09 ns in the
fourth run, by 0.01 ns in the fifth and by 0.04 ns in the last:

.. code-block:: text

   res_valid (output)                      2.45    2.49    0.04 (MET)

The repair after the tree therefore leaves the result port out of hold
repair, which would otherwise put about 3 ns of delay cells on each result
pin. The margin at the fast corner is thin and is to be read again on
extracted parasitics.

Open
====

``u_acc4`` is clocked only 117 ps ahead of its registers and ``u_hist4``
329 ps, because no point of the tree near them arrives at the right time.
Shift-mode timing at the fast corner was read once (fourth run) and shows
the chain heads failing hold by up to 1.53 ns at ``SCD``, and the
falling-edge link flops by 2.06 ns at ``D``, since the shift constraints
launch the link pads on the falling edge of ``clk`` that these flops
capture on. Clock slew has not been checked.
