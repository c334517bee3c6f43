=============================================
Scan and memory BIST simulations of eco_first
=============================================

The final netlist of run ``eco_first`` (``6_final.odb`` of the ECO variant) was
simulated in Icarus Verilog 13.0 with the kit's Verilog models of the standard
cells, pads and SRAM macros, and with the delays of the final layout at the
slow and the fast corner. Each simulation is a make target of
``flow/sims.mk``: ``scan-sim-slow``, ``scan-sim-fast``, ``bist-sim-slow`` and
``bist-sim-fast``, with ``scan-sim`` and ``bist-sim`` running both corners.
The untimed targets ``scan-sim-none`` and ``bist-sim-none`` serve quick checks.
All of them passed on ``eco_first``, and ``make -j 2 scan-sim bist-sim`` took
20 minutes with the four timed targets.

Delays of the final layout
==========================

``scripts/sim_prepare.sh`` reads the database once for every run. In
``scripts/netlist_sdf.tcl`` OpenROAD writes the netlist without the
physical-only cells, extracts the routed wires as the ECO does (the technology
LEF's cut resistances, the kit's OpenRCX rules, capacitance scaled by 1.12 for
the slow and 0.88 for the fast corner) and writes one SDF file per corner with
``write_sdf``. The slow runs take the maximum values of the slow file
(``iverilog -Tmax``), the fast runs the minimum values of the fast file
(``-Tmin``). Extraction and both delay files took 71 to 74 s.

Icarus accepts OpenROAD's SDF, but not as written for this netlist. A first
run that annotated the flat netlist directly spent 23 minutes in
``$sdf_annotate`` and reported thousands of arcs it could not place:

.. code-block:: text

   SDF ERROR: slow.sdf:...: Submodule u_core/u_history/u_hist1/g_macro in port path not found!
   SDF ERROR: slow.sdf:...: Could not find intermodpath!

Icarus finds every instance by a linear search through its scope, so 40,000
instances in one module make the annotation quadratic. It splits instance
paths at every dot, also at an escaped one (``g_macro.u_macro``,
``g_lane[0].value``). It cannot place an interconnect delay on a net that
crosses a module port, and its parser rejects a bus bit in an ``IOPATH``
(``A_CLK A_DOUT[0]`` gives ``Invalid/malformed IOPATH``), which is the form of
every macro output arc. ``scripts/sim_netlist.py`` therefore arranges the
netlist and the delay files for the simulator:

* every instance gets a plain name, and the instances are grouped into 155
  modules of 256, so that each lookup searches two short scopes,
* each of the 57,720 interconnect arcs with a delay at either corner becomes
  a delay cell in front of its load pin, annotated with that arc,
* each of the 704 macro output bits gets a delay cell carrying the clock to
  output arc of the macro, and the macro models run without their own
  specify blocks,
* the cell arcs are kept as written.

The arranged netlist holds the same cells and connections. Annotation then
takes about 50 s and reports nothing, which both scripts require. The table
below lists what the simulations do not apply, from the counts of
``sim_netlist.py`` for ``eco_first``.

======================================  ======  =============================================
Left out                                Count   Reason
======================================  ======  =============================================
conditional arcs (``COND``)             36,464  Icarus ignores them. An unconditional arc of
                                                the same pins is in the file and applied
timing checks                           75,072  Icarus has no timing checks, so a setup or
                                                hold miss shows only as a wrong value
arcs into bond pads and antenna diodes  396     these cells are not in the netlist
======================================  ======  =============================================

Without delays the kit's flop models race through the clock tree. The first
untimed shift with them lost 20 flops of chain 0 (``the pattern arrives after
437 flops, not 457``), so the untimed runs take the cell functions from the
kit's Liberty, in which every flop updates by a nonblocking assignment.

Scan shift and capture
======================

``scripts/scan_trace.py`` traces every chain from its ``res_d`` test mux back
to its ``lnk_d`` pad and compares it with the chain report of the placement
stage that led to ``eco_first``. The table below gives the chains of
``eco_first``. The 3,655 flops of the netlist all sit on exactly one chain, in
the order of the report.

=====  =====  =========  ========================  ================================
Chain  Flops  Wire (um)  Head                      Tail
=====  =====  =========  ========================  ================================
0      457    15,540     ``u_link_rx/fall_i[0]``   ``u_sequencer/rec_served``
1      457    12,960     ``u_link_rx/fall_i[1]``   ``u_acc0/sum[33]``
2      457    12,571     ``u_link_rx/fall_i[2]``   ``u_spi/cfg_threshold[15]``
3      457    11,854     ``u_link_rx/fall_i[3]``   ``u_history/u_hist1/rdata[32]``
4      457    13,078     ``u_link_rx/fall_i[4]``   ``u_combiner/i_sum[3][4]``
5      457    12,559     ``u_link_rx/fall_i[5]``   ``u_acc4/g_lane[1].value[9]``
6      457    13,647     ``u_link_rx/fall_i[6]``   ``u_combiner/q_abs[5][10]``
7      456    15,174     ``u_link_rx/fall_i[7]``   ``u_acc4/sum[61]``
=====  =====  =========  ========================  ================================

The testbench (``tests/scan/scs_scan_tb.sv``) holds ``test_mode`` and
``scan_en`` high, shifts at 25 MHz, drives ``lnk_d`` 5 ns after each rising
edge of ``clk`` and strobes ``res_d`` 10 ns ahead of the next one, as the
interface specification gives for shift. After every period it reads all
3,655 flops through the hierarchy and compares each with the bit it must hold
by then. The sequence is a single one walking through zeros, a flush of ones,
a pseudo-random load, one capture period with ``scan_en`` low between two idle
periods, and a second pseudo-random load that unloads the capture. Each phase
lasts 458 periods. In the capture period each flop's expected value is taken
at its scan mux on its own clock edge, and a flop whose clock gate stays
closed keeps its loaded value.

The results for ``eco_first`` are given below. Every run made 5,725,366 flop
comparisons over 1,833 strobes, one wherever the expected bit was known. The
timed wall times are those of the make run, with both corners side by side.

======  ==================  ===========  =============  ===================  =========
Corner  Delays              Flop errors  Output errors  ``res_d`` settles    Wall time
======  ==================  ===========  =============  ===================  =========
slow    slow file, maximum  0            0              9.636 ns after clk   442 s
fast    fast file, minimum  0            0              4.041 ns after clk   426 s
none    Liberty functions   0            0              at the edge          205 s
======  ==================  ===========  =============  ===================  =========

In the capture period 688 flops took an unknown value at every corner. These
are exactly the read data registers of the twelve macros (10 x 64 + 32 + 16),
whose macros hold no data in shift, and they are compared as unknown. The
build folder's chain report has since been overwritten by a later flow run,
so the report of ``eco_first`` was kept beside the run, and the trace
confirmed it against the netlist.

Memory BIST
===========

The testbench (``tests/bist/scs_bist_tb.sv``) runs the chip in functional
mode with ``clk`` at 117.5 MHz and ``lnk_clk`` at 50 MHz, releases ``rst_n``,
reads BIST_STATUS and BIST_FAIL over SPI at 20 MHz, starts a run by
BIST_CTRL and waits for ``irq``. At the pins of every macro it counts the BIST
writes and reads on the macro's own BIST clock and the window in which each
macro is accessed. A run passes when every macro saw 5,120 writes and 5,120
reads, the four groups of the specification were accessed one after another
with no macro of another group inside a group's window, no cycle accessed more
than three macros, and the status, fail flags and ``irq`` read as the
interface specification gives. The fault run holds bit 37 of the read data of
``u_acc2`` at 0 and starts with start and clear written together. Both runs
end with BIST_CTRL.clear, after which ``irq`` must be low. The two runs are
simulations of their own and run side by side.

The results for ``eco_first`` are given below. The run time is from the writing
edge of the start command to the rise of ``irq``. The wall time covers both
runs, and for the timed corners it is that of the make run.

======  =====  ==========  ===========  =========  ===========  =========
Corner  Run    Run time    BIST_STATUS  BIST_FAIL  After clear  Wall time
======  =====  ==========  ===========  =========  ===========  =========
slow    clean  348.683 us  0x0002       0x0000     0x0000       771 s
slow    fault  348.683 us  0x0006       0x0200     0x0004
fast    clean  348.674 us  0x0002       0x0000     0x0000       760 s
fast    fault  348.674 us  0x0006       0x0200     0x0004
none    clean  348.674 us  0x0002       0x0000     0x0000       272 s
none    fault  348.674 us  0x0006       0x0200     0x0004
======  =====  ==========  ===========  =========  ===========  =========

BIST_FAIL 0x0200 is bit 9, ``u_acc2`` alone. A run takes 40,960 macro cycles
(348.57 us) and 13 cycles of start, drain and end. The slow runs end one clock
cycle later than the fast ones, because the start command crosses from the
SPI clock to ``clk`` through a synchronizer and lands on the next edge there.
The access windows of the slow clean run are given below, in microseconds
after the start command.

=====  ======================================  =======  =======
Group  Macros                                  First    Last
=====  ======================================  =======  =======
0      ``u_fifo``, ``u_hist0``, ``u_hist1``    0.072    87.207
1      ``u_hist2``, ``u_hist3``, ``u_hist4``   87.215   174.349
2      ``u_rec``, ``u_acc0``, ``u_acc1``       174.357  261.491
3      ``u_acc2``, ``u_acc3``, ``u_acc4``      261.499  348.634
=====  ======================================  =======  =======

Checks seen to fail
===================

Each script was run once on a bad input. The two netlist edits in
``tests/cases`` are ``sed`` scripts applied to the ``eco_first`` netlist, and
those runs were untimed. The table below gives the outcome.

================================  ============================================  ========================================
Input                             Edit                                          Outcome
================================  ============================================  ========================================
``scan_stuck_enable``             scan enable of ``u_sequencer/merge_mid[6]``   trace passes, then ``SCAN FAIL`` from
                                  (chain 3, flop 199) tied low                  chain 3 flop 199 on, exit 1
``bist_stuck_write``              BIST write enable of ``u_hist3`` tied low     ``BIST FAIL`` in both runs, no write at
                                                                                ``u_hist3``, exit 1
``sim_netlist/missing_instance``  delay file names a cell the netlist lacks     ``sim_netlist`` stops, exit 1
``sim_netlist/truncated``         delay file cut short                          ``sim_netlist`` stops, exit 1
================================  ============================================  ========================================

.. code-block:: text

   scan: chain 3 flop 199 holds x, expected 1 (walking one, 8190.0 ns)
   scan: chain 3 lnk_d[3] to res_d[3], 457 flops, 732797 flop checks, 183155 flop errors, 562 output errors
   SCAN FAIL 183717 errors
   bist: clean run: macro u_hist3 saw 0 writes and 5120 reads, expected 5120 and 5120
   bist: fail flags after the run: register 0x12 reads 0x00X0, expected 0x0000
   BIST FAIL clean run, 4 errors
   sim_netlist: slow: cell u_core/g_out.u_nand is not in the netlist
   sim_netlist: tests/cases/sim_netlist/truncated.sdf: not one DELAYFILE

A missing chain report, a missing database, an unset ``PDK_ROOT``, a missing
tool, an unknown corner, a fault on a bit outside the macro and a simulation
time-out each stopped the scripts with a message and exit 1. The stuck write enable leaves
``u_hist3`` unwritten, so its model reads unknown data and the fail flag reads
unknown rather than 1.

Not covered
===========

The simulations check function with the layout's delays. They do not check
timing: Icarus evaluates no timing check, so a setup or hold miss would show
only where it changes a value, and the conditional arcs are replaced by the
unconditional ones. Timing in every mode is the sign-off command's. The
typical corner was not simulated. Shift was run with the earliest input edge
of the tester's window (5 ns) only. The fault run holds one read data bit of
one macro. Address, coupling and write faults were not injected, and the
detection coverage of the March test was not analysed. A timed BIST corner
takes about 13 minutes with its two runs side by side, longer than the few
minutes aimed at. The sign-off script still runs the untimed scan only, and
the timed targets are not part of it.
