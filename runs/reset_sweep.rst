=====================================
Reset writes swept across clock edges
=====================================

The reset sweep writes CTRL.core_reset (CTRL = 0x0001), CTRL.link_reset
(CTRL = 0x0002) and BIST_CTRL.start (BIST_CTRL = 0x0001) at finely stepped
times around the ``lnk_clk`` and ``clk`` edges at which a result starts or a
count is taken, on the final netlist with the extracted delays of the slow
and the fast corner. It fails on a setup or hold violation at a register that
is not held in reset at that edge, and on a result or a count at the pins
that differs from the expected one. This record gives the sweep, its checks,
its runs on the final databases of release 1.1 and of the repaired queue
resets, and what it leaves out.

1 Sweep
=======

Each point starts with the clocks stopped. ``clk`` (8.51 ns) and ``lnk_clk``
(20 ns) start again at fixed phases, three results are written into the
result queue, and the 24th rising ``spi_sclk`` edge of the write lands at
the swept time. The results are written by forcing the D pins of the queue
entry and of the write pointer (``wr_bin``, ``wr_gray``) over one ``clk``
edge each, so no traffic has to be built, and they leave back to back, the
last one starting at the ``lnk_clk`` edge 243.3 ns after the clocks start in
every run. CTRL is written back to 0x0000 about 1.3 us later, one more
result is written after the release, and CNT_DROPPED is read over SPI after
each group of eight points, whose counts it must hold. A group that misses is
run again point by point with a read after each, for the first four such
groups of a run. ``clk`` and ``lnk_clk`` stop while SPI shifts the first 23
bits of the next write and nothing is in flight, which makes a point cost
about 1.2 us of clocked time.

The swept times are given below, as offsets of the writing edge from a
``lnk_clk`` edge at the pins. Every window runs from 5.0 ns before the edge to
0.6 ns after it. In the runs below the writes reached the link-side request
synchronizers of the repaired netlist 0.9 to 4.2 ns before their edge, and
the registers that failed on release 1.1 up to 4.9 ns before an edge.

=====================  ==================================================  =========================
Write                  Edge                                                Why
=====================  ==================================================  =========================
CTRL.core_reset        the edge before the last result starts              the link synchronizer
                                                                           decides the start there
CTRL.core_reset        the edge at which the last result starts            release 1.1 cleared the
                                                                           read pointer there
CTRL.link_reset        the same two edges                                  as above
CTRL.link_reset        the edge that samples the last beat (+40 ns)        the mask meets that beat
BIST_CTRL.start        the ``clk`` edge at which the request synchronizer  a start executed one
                       takes the start, 0.5 ns either side                 cycle apart
=====================  ==================================================  =========================

The first two windows of a reset lie 20 ns apart, which is 2.98 ns on the
``clk`` period, so together they place the writes at every phase of ``clk``.
The bench works out the widest gap between those phases and fails when it
exceeds the step. Two more link resets, written 10 and 30 ns after the last result starts,
fall in mid-beat and give the delay of the mask to every result pin. The
BIST window is placed by a first BIST point, which
measures the delay from the writing edge to the request synchronizer. Its
``clk`` edge lies about 60 ns ahead of the start of the last result, so that
the queue reset reaches the link side near it. BIST is ended by a core reset
written 1.3 us later, which keeps the point short and makes one queue reset
with the BIST run.

The step is 50 ps at the slow corner and 20 ps at the fast one, below the
narrowest setup and hold window of any register there (73 and 74 ps slow,
26 ps fast in the runs below), so that no change of a D pin can pass a window
between two points. The bench fails when the step is not below it. Seeds play no part,
and every point runs the same timeline, so a run repeats exactly.

2 Checks
========

The checks of the bench are listed below.

==========================  ===================================================================
Check                       Rule
==========================  ===================================================================
(a) setup and hold          no D (or clock gate GATE) change inside [edge - setup, edge + hold]
                            of a rising CLK edge at a register whose RESET_B is high at that
                            edge, with the corner's limits of the delay file
(b) results                 the results that leave complete are the written ones in order, a
                            single beat occurs only after a link reset was written before its
                            missing beat, no result starts later than the second ``lnk_clk``
                            edge after the write (after 10 ``clk`` cycles more for BIST), and
                            exactly the one result written after the release leaves after it
(b) count                   CNT_DROPPED grows by 1 for a point at which a written result did
                            not leave with both beats, and by 0 otherwise
windows                     each ``lnk_clk`` window has a write that reaches a request
                            synchronizer at its edge or fails (a), every reset reaches a
                            ``clk`` edge, and the BIST window reaches its request synchronizer
==========================  ===================================================================

Icarus evaluates no timing checks, so check (a) is the bench's own.
``scripts/reset_sweep_monitor.py`` reads the SETUP and HOLD limits of every
flop's D pin and every clock gate's GATE pin from the delay file as
``write_sdf`` writes it (the arranged one leaves them out), the maximum values
for the slow run and the minimum ones for the fast run, as the delays are
taken. No fallback to Liberty was needed, and a missing limit stops the
generator. The holds are negative, so most windows close before the edge.
The generator writes the monitors into the run's folder, together with the
forcing tasks and the probes of section 3. It excludes the first stages of
synchronizers by the name pattern ``_sync/meta$`` (the queue reset
synchronizers and every ``scs_sync``), prints the list (47 instances on the
repaired netlist, 44 on release 1.1) and counts their samples of the CTRL
and BIST requests for the window check. The latter takes the reset
synchronizers of release 1.1 too, whose D pins are tied and never change.

3 Count tolerance
=================

A link reset masks the pins as it is written, and the design counts a beat as
cut if it was launched on one of the two ``lnk_clk`` edges before its link
synchronizer's falling stage. The bench judges a cut at the pins, at the
``res_clk`` edge that samples the beat. The two decisions can differ where the
mask meets that edge, and there either count is accepted. The bench derives
the width from four delays it measures in the run: ``lnk_clk`` to the clock
pin of ``u_link_sync.meta``, the writing edge to its D pin, the writing edge
to the fall of ``res_valid`` at the pin, and ``lnk_clk`` to ``res_clk`` at the
pins. It adds the synchronizer's setup and hold window. Where no synchronizer
takes the request as data (release 1.1), every count is compared as it is.

4 Runs
======

The runs of this record are listed below.

================  ==============================================================  =========
Run               Database                                                        Commit
================  ==============================================================  =========
``sweep_r11``     ``6_final.odb`` of the ECO variant of a rebuild of 764ea7e,     764ea7e
                  SHA-1 38af5690b97b, that of ``release_1_1c`` (release 1.1)
``sweep_rel_a``   ``6_final.odb`` of the ECO variant of the release run of        1fd57e6
                  1fd57e6 (the repaired queue resets of bf9e048, with the pin
                  mask in kit AND cells), SHA-1 5b8c5c52da02
``sweep_rel_c``   ``6_final.odb`` of the ECO variant of the release run           fb91191
                  ``rel_c`` (the pin mask of 981bfe6), SHA-1 a4afc9de53b0
================  ==============================================================  =========

The first two ran as ``make -j 2 reset-sweep SIM_DB=... SIM_WORK=...``, and
``sweep_rel_c`` as the reset sweep step of that run's ``make signoff``. The slow corner runs as one simulation, the fast corner in
three side by side (core reset, link reset edges, link reset last beat with
BIST), so the two corners together take four.

5 Release 1.1
=============

``sweep_r11`` fails at both corners, on check (a) and on check (b):

.. code-block:: text

   reset_sweep: FAIL .../6_final.odb (slow): all: SWEEP FAIL 622 points, 44 violations at 9 registers, 61 result or count errors (23 count groups), 0 sweep errors; (682 s)
   reset_sweep: FAIL .../6_final.odb (fast): core: SWEEP FAIL 595 points, 35 violations at 17 registers, 53 result or count errors (20 count groups), 0 sweep errors; link: SWEEP FAIL 591 points, 13 violations at 5 registers, 20 result or count errors (7 count groups), 0 sweep errors; last_beat_bist: SWEEP FAIL 362 points, 6 violations at 4 registers, 54 result or count errors (25 count groups), 0 sweep errors; (666 s)
   reset_sweep: VIOLATION core_reset start -1.860 ns: u_core/u_result_port/res_valid$_DFF_PN0_ D changed -0.127 ns from the clock edge at 243.892 ns, reset inactive
   reset_sweep: VIOLATION core_reset before_start -4.700 ns: u_core/u_spi/running_before$_DFF_PN0_ D changed -0.328 ns from the clock edge at 224.690 ns, reset inactive
   reset_sweep: ERROR core_reset start -2.140 ns: one beat 0xa5 without a link reset

The registers that failed check (a) are given below, with the offsets of the
writes at which they did.

===================================================  ======================================  ================================
Registers                                            Slow (offsets in ns)                    Fast (offsets in ns)
===================================================  ======================================  ================================
output stage: ``second_beat``, ``res_valid``,        none                                    core reset start -2.78 to -1.84
``res_d[1,3,4,6]``, ``high_byte[0,1,4,5]``
``u_spi/running_before``                             core before -4.75 to -4.65, link        core before -2.26, -2.24, link
                                                     before -4.00, -3.95, last beat -4.40,   before -1.94, -1.92, start -4.92,
                                                     -4.35                                   -4.90, last beat -2.36
``u_spi/count_dropped[0,1,3]``                       core start -0.70 to -0.25, link start   core before -2.70 to -2.62, link
                                                     +0.10 to +0.55, link before -5.00       before -2.38 to -2.30
``g_rd_sync[1,2]`` and ``g_wr_sync[1]`` second       every window, -4.60 to -3.50            every window, -4.82 to -1.24
stages of the result queue pointers
clock gates ``u_spi/u_active_gate``,                 core before -3.30, -3.25                core before and start
``u_spi/u_staged_gate``
===================================================  ======================================  ================================

These are the faults of release 1.1. The output stage samples ``start`` and
the queue entry while the read pointer and the write-pointer synchronizer are
cleared at any time of the ``lnk_clk`` cycle, and a core reset then sends a
result of one beat (0xa5, the low byte of the last result, at 14 fast
offsets from -2.14 to -1.74 ns). The drop registers and CNT_DROPPED sample
the running flag as it clears, and the second stages of the pointer
synchronizers take the output of a first stage that its reset reached first.
CNT_DROPPED is also wrong in 23 of the slow groups and 52 of the fast ones.
It reads 0 where the last result was dropped (core reset before its start,
for example ``CNT_DROPPED reads 0 after this point alone, expected 1`` from
-5.00 to -4.40 ns) and 1 where every result left, because release 1.1 judged
the queue from the core's lagging read pointer. The BIST window of release
1.1 passes at both corners (section 9).

This run is the bad input on which the sweep is seen to fail.

6 Repaired netlist
==================

``sweep_rel_a`` gives no violation of check (a) at either corner, and every
count and every result of the core reset and of the BIST start is as
expected. It fails on check (b) for the link reset at both corners, because
the pin mask reaches ``res_d`` ahead of ``res_valid``:

.. code-block:: text

   reset_sweep: the mask reaches res_valid 8.667 ns after the write, res_d 7.610 to 7.787 ns after it
   reset_sweep: a beat sampled in the 1057 ps between them is taken with res_valid high and masked data
   reset_sweep: ERROR link_reset start -3.250 ns: result 1 is 0x00e1, expected 0x96e1
   reset_sweep: ERROR link_reset last_beat -3.250 ns: result 2 is 0x005a, expected 0xa55a
   reset_sweep: FAIL .../6_final.odb (slow): all: SWEEP FAIL 590 points, 0 violations at 0 registers, 42 result or count errors (0 count groups), 0 sweep errors; (510 s)
   reset_sweep: FAIL .../6_final.odb (fast): link: SWEEP FAIL 565 points, 0 violations at 0 registers, 19 result or count errors (0 count groups), 0 sweep errors; last_beat_bist: SWEEP FAIL 336 points, 0 violations at 0 registers, 18 result or count errors (0 count groups), 0 sweep errors; (471 s)

The outcome by corner is given below.

===========================================  ==============================  ==============================
Figure                                       Slow                            Fast
===========================================  ==============================  ==============================
points                                       590                             1,464
violations of check (a)                      0                               0
mask at ``res_valid`` after the write        8.667 ns                        3.145 ns
mask at ``res_d`` after the write            7.610 to 7.787 ns               2.771 to 2.835 ns
results taken with high byte masked          42 (-3.25 to -2.25 ns, start    37 (-0.90 to -0.54 ns, start
                                             and last beat windows)          and last beat windows)
count tolerance, points that took it         1,004 ps, 22                    120 ps, 8
count errors                                 0                               0
last result leaves, core reset before start  from -2.50 ns on                from -0.94 ns on
last result leaves, BIST start               from -0.22 ns on                from +0.10 ns on
===========================================  ==============================  ==============================

A beat whose sampling edge falls between the two arrivals is taken with
``res_valid`` high and ``res_d`` already zero. For the last beat of a result
that is a complete result with a wrong high byte, which no receiver can tell
from a real one. The interface specification asks in section 6.3 for
``res_valid`` and ``res_d`` to go to 0 at once, and its pairing rule in section
3.2 only discards a single beat. A timing report of the same database (its
own SPEF, slow corner, worst edges) gives the same order. The ``res_valid``
mask passes a placement buffer with five loads and a NOR3 and arrives 7.82 ns
after the clock pin of CTRL.link_reset, while the ``res_d`` masks arrive after
6.63 to 7.05 ns through the AND cells. The
constraints bound both paths by 20 ns only and order neither. The fix belongs
to the design and is not made here. Taking the ``res_valid`` mask ahead of
every ``res_d`` mask by more than a receiver's setup and hold, for example by
a constraint between the two or by leaving ``res_d`` unmasked while
``res_valid`` is low, would remove the window. Commit 981bfe6 masks each
``res_d`` bit by the masked ``res_valid`` (section 7).

7 Netlist of the release run
============================

``sweep_rel_c`` passes at both corners, with no violation of check (a) and
every result and count as expected:

.. code-block:: text

   reset_sweep: the mask reaches res_valid 7.110 ns after the write, res_d 7.727 to 8.139 ns after it
   reset_sweep: 12 points took either count, the mask meeting the sampling edge within 480 ps
   SWEEP PASS 590 points, no violation, every result and count as expected
   reset_sweep: PASS .../6_final.odb (slow): 590 points at 50 ps steps in 1 runs, no setup or hold violation outside the first synchronizer stages, every result and count as expected (1093 s)
   reset_sweep: PASS .../6_final.odb (fast): 1464 points at 20 ps steps in 3 runs, no setup or hold violation outside the first synchronizer stages, every result and count as expected (1032 s)

The outcome by corner is given below.

===========================================  ==============================  ==============================
Figure                                       Slow                            Fast
===========================================  ==============================  ==============================
points                                       590                             1,464
violations of check (a)                      0                               0
first synchronizer stages excluded           48                              48
mask at ``res_valid`` after the write        7.110 ns                        2.630 ns
mask at ``res_d`` after the write            7.727 to 8.139 ns               2.866 to 3.001 ns
count tolerance, points that took it         480 ps, 12                      413 ps, 22
result or count errors                       0                               0
===========================================  ==============================  ==============================

Every ``res_d`` mask now arrives 0.62 ns (slow) and 0.24 ns (fast) or more
after the ``res_valid`` mask, so no beat is taken with ``res_valid`` high and
its data part-cleared.

8 Run times
===========

The wall times are those of the make runs, with both corners side by side
and a layout run and a sign-off run sharing the machine (15 cores). Preparing
the netlist and both delay files took 33 to 34 s of them.

================  ======  ==========  =========  ======================
Run               Corner  Step        Points     Wall time
================  ======  ==========  =========  ======================
``sweep_r11``     slow    50 ps       622        682 s
``sweep_r11``     fast    20 ps       1,548      666 s
``sweep_rel_a``   slow    50 ps       590        510 s
``sweep_rel_a``   fast    20 ps       1,464      471 s
``sweep_rel_c``   slow    50 ps       590        1,093 s
``sweep_rel_c``   fast    20 ps       1,464      1,032 s
================  ======  ==========  =========  ======================

``make -j 2 reset-sweep`` took 11 min 22 s on release 1.1, whose point counts
include the points run again to find failing counts, and 8 min 30 s on the
repaired netlist. ``sweep_rel_c`` shared the machine with the sign-off command
of its run (11 jobs) and the BIST simulation.

9 Not covered
=============

The sweep leaves out the following.

* The BIST start is swept against the ``clk`` edge of its request
  synchronizer only. The queue reset that BIST raises then moves in whole
  ``clk`` cycles, so it is not swept across a ``lnk_clk`` edge, and the
  BIST window passes on release 1.1. Sweeping it there would take a shift of
  ``clk`` against ``lnk_clk`` over a window, about 230 points more at the slow
  corner and 560 at the fast one.
* BIST ends by a core reset, not at the end of its run, so the release of
  the queue reset when BIST ends is not swept.
* The releasing writes (CTRL = 0x0000) are not swept. They land at one phase
  of the restarted clocks.
* One queue state is swept, three back-to-back results with the last one
  starting. Closing cells in flight are not made, because the results are
  forced into the queue, so the closing-cell term of CNT_DROPPED and the
  sequencer's own stop are not exercised. The forcing does not follow an
  asynchronous clear between the force and the edge (release 1.1), and the
  writes end before every swept write.
* The link carries no traffic, so the link receiver's event toggles (short,
  long, overflow) and its waiting flag are not swept.
* Check (a) covers D and GATE pins. Recovery and removal of reset pins, the
  scan pins and the SRAM macros' inputs are not checked, and the macros'
  inputs are not among the registers.
* The receiver is ideal, sampling at the ``res_clk`` edge at the pin with no
  setup or hold of its own. A real one widens the count tolerance of section 7.
* The count tolerance is 480 ps at the slow corner and 413 ps at the fast
  one (section 7). Within it either count is accepted.
* The clocks are stopped while SPI shifts a write's lead and nothing is in
  flight, which a chip in use does not see.
* Icarus takes D at the clock pin's edge, while the negative hold limits
  let a cell take it up to about 0.3 ns earlier. A change in that interval
  lies outside the window of check (a) and is taken as the new value, which
  the cell would not do. For the synchronizers either value is correct.
* The typical corner was not run.
