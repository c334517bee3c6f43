========================
Jabiru-SCS Specification
========================

1 Design
========

Jabiru-SCS is a GNSS secondary-code synchronizer and long-coherence combiner for
IHP SG13G2. It sits beside an L1/L5 correlator chip, which sends one 1 ms
coherent subsum (8-bit I, 8-bit Q) for each of 512 search cells once a
millisecond over a DDR link. The chip keeps the last subsums of each cell as a
history row. When the 20 ms window of a cell closes, all sign hypotheses of that
window are formed from the row, the magnitudes are added to per-phase
accumulators over up to 64 windows, and the best phase is sent back to the
correlator on the result port. The overlay patterns, the modes and the test
controls are held in registers behind an SPI port.

For the L5 pilot the hypotheses are the 20 phases of the overlay code. For L1
C/A they are the 20 positions of a data-bit edge, each with both relative signs
of the bits on either side of the edge. An L1 cell thus has 40 hypotheses.

The 512 cells form eight groups of 64 (the group of cell ``c`` is ``c[8:6]``).
Each group is set to L1 or L5, and each L5 group uses one of two overlay
patterns.

The chip is one flat level, ``scs_chip``, which holds the pad ring, the 12 SRAM
macros and the core logic ``scs_core``. A hardened partition was rejected,
because about 30,000 cells route flat in one run and a partition would add
abstracts, boundary antennas and a split of the IR-drop limit between levels.
The core clock is 117.5 MHz (8.51 ns).

The sign-combining adder forms ``HYPOTHESES`` (H) hypothesis sums per cycle. H
is set in ``scs_pkg`` to 6, the value that brought the first synthesis nearest
the planned size of about 30,000 cells. That synthesis counted 29,624 logic
cells at H = 6, 34,668 at H = 8 and 39,859 at H = 10 (flow synthesis at commit
c1adbde with only H changed, recorded in "Cell count at the first synthesis
against H"). The design also supports H = 8 and H = 10. H must be even, so that
both relative signs of an L1 edge fall in one pass.

The core contains the units below, one module per file.

====================  ==========================================================
Module                Function
====================  ==========================================================
``scs_link_rx``       DDR capture, frame and valid check, cell count, FIFO write
``scs_subsum_fifo``   two-clock 512x16 FIFO with Gray pointers, frame-start queue
``scs_sequencer``     FIFO read, cell index, pass schedule, result credits
``scs_history``       history writer over five 512x64 macros
``scs_sign_gen``      sign vectors of the hypotheses of each pass
``scs_combiner``      H sign-combining trees for I and Q, magnitudes
``scs_accumulator``   five 512x64 accumulator macros, per-phase sums, best phase
``scs_record``        512x32 record of each cell
``scs_result_port``   result queue (8 entries) and the two-beat output
``scs_spi``           SPI slave, register file, shadow and active configuration
``scs_bist``          March controller for all twelve macros, fail flags
====================  ==========================================================

The kit cells that the RTL names sit behind wrappers: ``scs_sram_1p`` and
``scs_sram_2p`` (each with its local BIST data expander and comparator),
``scs_clock_gate``, ``scs_sync``, ``scs_reset_sync`` and ``scs_clock_mux``.

The RTL is frozen as of commit 79b3b4c, where it was last changed in 66a685a.
After the freeze an RTL change is made only for a sign-off report item, a design
review finding or a failing test, and its commit message names that reason. The
changes made since the freeze are listed in the table below.

============================  ======================================================
Change                        Reason
============================  ======================================================
Combiner stage 1 holds 12     Sign-off ``rtl`` item: bit 12 of the sum is always 1
sum and 11 carry bits         and bits 1 and 0 of the carry are always 0, so
                              synthesis removed those registers and the netlist
                              no longer matched the RTL register by register
Closing-record phase taken    Sign-off ``rtl`` item: the record phase was a second
from the result word; merge   register of the result word's phase, and the merge
registers hold only the       registers held constant phase bits, so synthesis
varying phase bits            merged and removed registers that the RTL kept
============================  ======================================================

2 Cell processing
=================

The rules of this section are bit-exact. The reference model and the RTL both
follow them.

2.1 Subsums and history
-----------------------

A subsum is one 16-bit word with I in bits 15:8 and Q in bits 7:0, both in two's
complement. The subsums of a frame arrive in cell order, cell 0 first.

Each cell has a record with four fields: the best phase (5 bits), the metric (16
bits), the number of windows completed in the current dwell (6 bits) and the
slot of the next subsum in the current window (5 bits). A received subsum of
cell ``c`` is handled as follows.

* If the group of the cell restarts in this frame (section 3.6), the subsum is
  written to history slot 0 and the record becomes phase 0, metric 0, windows 0,
  slot 1. No result is sent.
* Otherwise, if the slot is below 19, the subsum is written to history slot
  ``slot`` and the slot is incremented. No result is sent.
* Otherwise the cell closes (section 2.4). A slot above 19 cannot occur after a
  restart and is treated as 19.

Slots 0 to 18 are stored. Slot 19 of the history is never written, because the
closing subsum goes straight to the adder.

2.2 Hypotheses
--------------

Each hypothesis is a sign vector ``s[k]`` over the slots ``k = 0..19`` of the
window, where ``s[k] = 1`` negates slot ``k``. The mode of the cell comes from
bit ``g`` of GROUP_MODE and the overlay from bit ``g`` of GROUP_OVERLAY, where
``g`` is the group.

* L5: hypothesis ``h = f`` for phase ``f = 0..19``, with ``s[k] = overlay[(k +
  f) mod 20]``.
* L1: hypothesis ``h = 2e + r`` for edge ``e = 0..19`` and relative sign ``r =
  0, 1``, with ``s[k] = r`` for ``k >= e`` and ``s[k] = 0`` below the edge.

Chip ``j`` of an overlay pattern is bit ``j`` of its 20-bit register pair, and a
1 negates that chip.

2.3 Sums, magnitudes and the accumulator bound
----------------------------------------------

For each hypothesis the I sum is the sum over ``k`` of ``I_k``, negated where
``s[k] = 1``, and the Q sum likewise. Each term lies in -128 to 128 after
negation. The sums therefore lie in -2,560 to 2,560 and fit in 13 bits without
loss.

The magnitude is ``max(|I|,|Q|) + (min(|I|,|Q|) >> 1)``, at most 2,560 + 1,280 =
3,840. The phase value ``v[f]`` is the magnitude shifted right by two, at most
960. For L5, ``v[f]`` comes from hypothesis ``f``. For L1 it comes from the
larger magnitude of hypotheses ``2f`` and ``2f+1``, the two signs of edge ``f``.

With at most 64 windows in a dwell, an accumulator reaches at most 64 x 960 =
61,440, which is below 65,535. A 16-bit unsigned accumulator therefore cannot
overflow, with a headroom of about 6.7%. Without the shift by two the same dwell
would need 18 bits.

2.4 Closing a cell
------------------

When a cell closes, its row is history slots 0 to 18 followed by the closing
subsum as slot 19. The phase values of section 2.3 are formed, and for each
phase ``f``:

* ``acc_new[f] = v[f]`` if the windows field is 0, and ``acc_old[f] + v[f]``
  otherwise. The accumulator macros are not read when the windows field is 0.
* The best phase is the smallest ``f`` with the largest ``acc_new[f]``, and the
  metric is ``acc_new`` of that phase.
* The dwell is complete when the windows field equals DWELL (DWELL holds the
  windows per dwell minus one).

The accumulators are written with ``acc_new``. The record becomes the best
phase, the metric, a windows field of 0 if the dwell is complete and the old
value plus one otherwise, and slot 0. The result word carries the dwell-complete
flag, the detection flag (metric at or above THRESHOLD), the best phase and the
cell index. Its layout is given in the interface specification, section 3.

2.5 Passes
----------

The hypotheses of a closing cell are formed H per cycle in index order, and pass
``p`` holds hypotheses ``pH`` to ``pH + H - 1``. A cell therefore runs ``ceil(40
/ H)`` passes in L1 and ``ceil(20 / H)`` in L5. The pass counts over the allowed
range of H are listed below.

=====  ==============  ==============
H      L1 passes       L5 passes
=====  ==============  ==============
6      7               4
8      5               3
10     4               2
=====  ==============  ==============

At H = 6 an L1 pass covers three edges (pass ``p`` holds edges ``3p`` to ``3p +
2``, and the last pass edges 18 and 19), and an L5 pass covers six phases (the
last pass phases 18 and 19). The four phases of one accumulator macro can
therefore fall in two passes, which section 3.5 deals with.

3 Pipeline and schedule
=======================

3.1 Frames
----------

A frame is the set of 512 subsums of one millisecond, and ``lnk_frame`` marks
its cell 0. Because the FIFO word has no room for a frame mark, the link side
passes the FIFO address of each cell-0 word to the core through a two-entry
frame-start queue. The FIFO returns each word with a ``frame`` flag, set when
the head entry of the queue holds the address of that word, and with the
``error`` flag of that entry.

The sequencer holds a cell index. A word with ``frame`` sets it to 0, and any
other word increments it. The value 512 means that the frame is complete or that
no frame has started. It is the reset value, and words read while the index is
512 are discarded.

3.2 Cell starts
---------------

The sequencer starts at most one cell in two cycles. A non-closing cell is
finished in that time, which keeps pace with a full-rate burst (one subsum per
20 ns, that is per 2.35 cycles). After a closing cell the next start waits until
the passes of that cell have been issued, P cycles after its start (7 in L1 and
4 in L5 at H = 6).

Each start reserves one entry of the result queue (a credit), and a start is
made only when a credit is free. A full result queue thus stalls the sequencer
before the FIFO read and never inside a cell. A cell that turns out not to close
returns its credit.

3.3 Schedule
------------

Each cell follows a fixed schedule from its start cycle ``t``, in which the
record of the expected cell is read. The FIFO word is read at ``t + 1``. The
word, its flags and the record are valid at ``t + 2``, where the sequencer
decides whether the cell restarts, advances or closes. A cell that does not
close writes its history lane at ``t + 2`` and its record at ``t + 3``. A
closing cell reads all five history macros at ``t + 2`` and reserves its result
time at ``t + 3``.

A closing cell then runs P passes. Pass ``p`` is issued at ``t + 4 + p`` (the
row is captured at ``t + 4``) and passes the three combiner stages at ``t + 5 +
p``, ``t + 6 + p`` and ``t + 7 + p``. Its phase values, with the pair maximum
taken in L1, are loaded into the accumulator lanes at ``t + 8 + p``. An
accumulator channel served by pass ``c`` (section 3.5) is read at ``t + 7 +
c``, accumulated at ``t + 9 + c`` and written at ``t + 10 + c``, when its best
of four is also taken. The channel bests are merged at ``t + 10 + P``, the final
best, the threshold compare and the done flag are formed at ``t + 11 + P``, and
the result and the record are written at ``t + 12 + P + x``, where ``x`` is the
extra cycle of section 3.4.

The cycles at H = 6 are listed below. Where a row gives five cycles, they belong
to accumulator channels 0 to 4 in that order.

==========================================  ======================  ======================  ==========================
Step                                        L1 (P = 7)              L5 (P = 4)              Macro
==========================================  ======================  ======================  ==========================
record read                                 t                       t                       ``u_rec``
FIFO read                                   t + 1                   t + 1                   ``u_fifo``
decision, history lane write or row read    t + 2                   t + 2                   ``u_hist(slot / 4)``, or
                                                                                            ``u_hist0`` to ``u_hist4``
record write of a cell that does not close  t + 3                   t + 3                   ``u_rec``
pass issue                                  t + 4 to t + 10         t + 4 to t + 7
combiner stage 1 (XOR, carry-save trees)    t + 5 to t + 11         t + 5 to t + 8
combiner stage 2 (adders, absolute values)  t + 6 to t + 12         t + 6 to t + 9
combiner stage 3 (magnitudes)               t + 7 to t + 13         t + 7 to t + 10
lane load                                   t + 8 to t + 14         t + 8 to t + 11
accumulator read                            t + 8, 9, 10, 12, 13    t + 7, 8, 8, 9, 10      ``u_acc0`` to ``u_acc4``
accumulate                                  t + 10, 11, 12, 14, 15  t + 9, 10, 10, 11, 12
accumulator write and best of four          t + 11, 12, 13, 15, 16  t + 10, 11, 11, 12, 13  ``u_acc0`` to ``u_acc4``
merge of the channel bests                  t + 17                  t + 14
final best, threshold and done flag         t + 18                  t + 15
result and record write                     t + 19                  t + 17                  ``u_rec``
==========================================  ======================  ======================  ==========================

The accumulators are not read when the windows field is 0, and a read that
would meet a write is made one cycle earlier (section 3.5).

3.4 Record port
---------------

The record macro has one port, which serves the record read and write of each
cell and the record reads requested over SPI. A start at ``t`` is made only if
no write is reserved at ``t`` or at ``t + 3``, so the write of a non-closing
cell always finds the port free, and a closing cell reserves ``t + L``. An SPI
record read takes the first cycle with no reserved write and no start, and it
holds back at most one start.

The deadline of section 4 assumes that closing cells of one mode start without
bubbles, P cycles apart. A result write at ``t + L`` meets a later start, or
the cycle three after one, when ``L mod P`` is 0 or 3. The result time is
therefore ``L = 12 + P + x``, where ``x`` is 1 if ``(12 + P) mod P`` is 0 or 3
and 0 otherwise. At H = 6 this gives L = 19 in L1 (x = 0) and L = 17 in L5 (x =
1). At P = 2 (L5 at H = 10) no result time avoids both, and ``x`` is 0, because
the result port sets the rate there in any case (section 4).

3.5 Accumulator ports
---------------------

Accumulator macro ``u_acc(j)`` is channel ``j`` and holds phases ``4j`` to
``4j + 3``. It is served by the pass that carries its last phase ``4j + 3``,
which is pass ``(4j + 3) / H`` in L5 and ``(4j + 3) / (H / 2)`` in L1 (integer
division). Where the phases of a channel fall in two passes (at H = 6 and 10),
the lanes loaded by the earlier pass wait in their lane registers until the
serving pass. The serving passes at H = 6 are listed below.

=======  ==========  ============  ============
Channel  Macro       L1 pass       L5 pass
=======  ==========  ============  ============
0        ``u_acc0``  1             0
1        ``u_acc1``  2             1
2        ``u_acc2``  3             1
3        ``u_acc3``  5             2
4        ``u_acc4``  6             3
=======  ==========  ============  ============

The write of a channel always keeps its slot at ``t + 10 + c``. A read that
would meet the write of an earlier cell in the same cycle is made one cycle
earlier, at ``t + 6 + c`` instead of ``t + 7 + c``. The capture register at the
macro pins loads only after a read and holds its data otherwise, so in both
cases the data is there for the accumulate at ``t + 9 + c`` and no hold register
is needed. No other read of the channel falls in between, because the cells of
one channel are at least two cycles apart. An assertion at each macro port,
active in all bench runs, holds that no two requests meet on one macro in one
cycle.

The history macros are written by non-closing cells one lane at a time with the
bit mask of that lane. All other writes to a 512x64 or 512x32 macro write the
whole word, and the functional mask is tied high there.

3.6 Configuration and restart
-----------------------------

The configuration written over SPI is held in shadow registers. The APPLY
command copies them into a staged set, which becomes active at the next frame
start. At each frame start the sequencer first waits until no closing cell is in
flight. It then takes a pending APPLY and latches the groups that restart in
this frame. A cell in flight always finishes with the configuration it started
with.

The sequencer keeps one restart-pending bit per group. All eight are set by each
queue reset (so at power-up, after a core or link reset and when BIST ends), by
a frame start whose entry carries ``error``, and by a frame start that finds the
cell index below 512 (the previous frame was short). The RESTART command sets
the bits of its group mask. At each frame start the pending bits are copied into
the restart set of that frame, after any setting by the same frame start. When a
frame completes with all 512 cells, the bits of its restart set are cleared. A
short frame therefore leaves the restart pending until one whole frame has
restarted all affected cells. This matters because macro contents are undefined
at power-up, and because a cell that missed a subsum would otherwise close one
window late with a wrong phase.

3.7 Latency
-----------

The statement of work, section Targets, bounds the time from the FIFO read of a
closing subsum to its result at 20 core cycles. The bound is taken at the write
of the result into the result queue and is checked by an RTL assertion for each
closing cell in all bench runs.

The FIFO read comes at ``t + 1`` and the result write at ``t + 12 + P + x``
(section 3.3), so the latency is ``11 + P + x`` cycles. This gives 18 cycles in
L1 and 16 in L5 at H = 6, 16 and 15 at H = 8, and 16 and 13 at H = 10. At the
built H = 6 the bound leaves two cycles of margin in L1.

4 Deadline
==========

The statement of work, section Function, requires that the last result of an
aligned close leaves the chip within 25 us of the last subsum. In an aligned
close all 512 cells close in one frame, and the frame arrives as a full-rate
burst of 512 subsums, one per 20 ns. The last subsum thus comes 10.22 us after
the first.

The cells then start P cycles apart, and 512 cells take ``512 x P x 8.51 ns``.
The result port sends one result per 40 ns (two beats at 50 MHz), which takes
20.48 us for 512 results, and the slower of the two sets the rate. About 0.3 us
is added for the link capture and FIFO crossing, the pipeline latency, the
result-queue crossing and the two beats of the last result. The result of an
isolated closing cell, one that meets no other closing cell in flight, no
backlog in the FIFO and no record read over SPI, ends at the pins within 400 ns
of the launch of its closing subsum. The table below gives the estimated time
from the last subsum to the end of the last result.

=====  ==========  ================  ======================  ======================
H      L1 cycles   Processing of     Last result after last  Last result after last
       per cell    512 L1 cells      subsum, L1              subsum, L5
=====  ==========  ================  ======================  ======================
6      7           30.5 us           20.6 us                 10.6 us
8      5           21.8 us           11.9 us                 10.6 us
10     4           17.4 us           10.6 us                 10.6 us
=====  ==========  ================  ======================  ======================

All values in the table are estimates computed from the schedule. The result
port sets the rate in L5 at every supported H, and in L1 at H = 10. At H = 4 a
cell would take ten cycles and the last result would leave about 33.6 us after
the last subsum, so H cannot go below 6.

The aligned close was measured at H = 6 in the two bench runs described at the
end of this section, with the results below.

==============================  =======  ====  ===================  ===============
Bench run                       Commit   Mode  Last result after    Margin to 25 us
                                               last subsum
==============================  =======  ====  ===================  ===============
``test=aligned_close``          c78d062  L1    20,578 ns            4,422 ns
``test=aligned_close_l5``       c78d062  L5    10,579 ns            14,421 ns
==============================  =======  ====  ===================  ===============

Both agree with the estimates to within 0.1 us.

While the close is processed the FIFO fills. At H = 6 in L1 the core takes 172
subsums during the 10.24 us of the burst, which leaves at most about 340 subsums
in the 512-word FIFO. At H = 8 the peak is about 270.

The aligned close is also the peak power workload. The bench run
``test=aligned_close`` restarts all cells, sets a two-window dwell and runs 40
frames, in which all 512 cells close at frames 19 and 39 (counted from 0). The
second close is the one measured, because the first close of a dwell does not
read the accumulators. The run prints these figures.

==================  ============================================================
Figure              Meaning
==================  ============================================================
``last_result_ns``  from the rising edge of ``lnk_clk`` that launches the last
                    subsum of the frame-39 close to the rising edge of
                    ``res_clk`` that samples the last beat of its last result,
                    less the input delay with which the bench drives that subsum
                    (1.0 to 4.5 ns)
``close_start_ns``  time of the first subsum of the frame-39 close
``close_end_ns``    time of the last beat of the last result of that close
==================  ============================================================

Power and static drop are taken over the window from ``close_start_ns`` to
``close_end_ns``. The run ``test=aligned_close_l5`` repeats the case with all
groups in L5 and both overlays, and prints the same figures with the prefix
``l5_``. The bench runs frames faster than one per millisecond, because the chip
only counts frames.

5 Clocking
==========

The chip has three clock domains and one generated clock. The names below are
the SDC names.

=============  ============  ================  =========================================
Clock          Source        Frequency         Domain
=============  ============  ================  =========================================
``clk``        pad ``clk``   117.5 MHz         core pipeline, macros, BIST, command
                                               handler
``lnk_clk``    pad           50 MHz            DDR capture, FIFO write port, result
               ``lnk_clk``                     queue read side and output stage
``spi_sclk``   pad           20 MHz at most    SPI shifter, CTRL, shadow registers
               ``spi_sclk``
``res_clk``    port          50 MHz            generated from ``lnk_clk``, forwarded
               ``res_clk``                     with the result port
=============  ============  ================  =========================================

The three sources are asynchronous to each other. ``res_clk`` is the clock of
the link domain after its test-mode mux, driven out through the same pad type as
the result data, and the pad delays of clock and data therefore track each
other. The SPI clock runs only during a transaction, so the SPI shifter is
released by ``spi_cs_n`` and not by a synchronizer on that clock (section 6).

Signals cross between domains only through the crossings below.

==================================  ===============  =====================================
Signals                             Direction        Crossing
==================================  ===============  =====================================
FIFO write pointer                  lnk to clk       Gray code, two-flop synchronizer
FIFO read pointer                   clk to lnk       Gray code, two-flop synchronizer
frame-start queue pointers          both             Gray code, two-flop synchronizers
result queue pointers               both             Gray code, two-flop synchronizers
link error events                   lnk to clk       synchronized events into the
                                                     counters
SPI requests and acknowledgements   spi to clk and   toggle pair, two-flop synchronizers,
                                    back             data held stable from request to
                                                     acknowledgement
shadow configuration                spi to clk       copied when APPLY executes, at least
                                                     24 ``spi_sclk`` periods before the
                                                     next possible shadow write
``rst_n``                           pad to all       asynchronous assertion, release
                                                     through a reset synchronizer
CTRL reset bits, BIST running       spi or clk to    reset synchronizer taking the
                                    clk and lnk      request as data, so the reset
                                                     asserts and releases on that
                                                     domain's edges
queue reset handshake               clk to lnk and   levels held for the rest of the
                                    back             reset, two-flop synchronizers
CTRL.link_reset to the result pins  spi to pins      gates ``res_valid`` and ``res_d``
                                                     directly, sampled by no register
==================================  ===============  =====================================

Because the frame-start queue and the FIFO write pointer cross through separate
synchronizers, the crossing alone does not order them at the core. An entry is
therefore published (its Gray pointer toggled) at least one full ``lnk_clk``
cycle before the FIFO write pointer that covers its word, and the write pointer
is published one ``lnk_clk`` cycle after the word is written. One ``lnk_clk``
cycle (20 ns) is more than the one-``clk``-cycle spread (8.51 ns) between two
synchronizers, and the core therefore sees the entry no later than the word.

In ``test_mode`` a clock mux (``scs_clock_mux``) in each of the link and SPI
domains selects ``clk``, and all scan flops are then clocked from the ``clk``
pad. The reset synchronizers are bypassed in ``test_mode``, and ``rst_n`` then
reaches all flops directly.

6 Resets
========

6.1 Reset sources
-----------------

``rst_n`` asserts asynchronously in every domain and is released through a
synchronizer in each. The CTRL reset bits and a running BIST are sampled as data
by a reset synchronizer in each domain that they reach, so the core, link and
queue resets assert and release on the edges of that domain's clock, and no
register ever sees them change between its edges. The ``clk`` synchronizers
have two rising-edge stages. In the ``lnk_clk`` domain the second stage is on
the falling edge, so that no result begins later than the second rising edge of
``lnk_clk`` after the request. A link reset also forces ``res_valid`` and
``res_d`` to 0 as soon as CTRL.link_reset is written, ahead of its
synchronizer. The data are masked by the masked ``res_valid``, so that
``res_valid`` falls first and no beat is taken with part of its data
cleared. The resets are listed below.

===============  =========================================  ==========================================
Reset            Asserted while                             Clears
===============  =========================================  ==========================================
``rst_n`` pad    ``rst_n`` low                              everything, including the shadow
                                                            registers, CTRL and the status counters
core reset       ``rst_n`` low or CTRL.core_reset set       the ``clk`` domain (active and staged
                                                            configuration, BIST, command handler,
                                                            ``irq``)
link reset       ``rst_n`` low or CTRL.link_reset set       the ``lnk_clk`` domain (capture, frame
                                                            counter, result output stage)
queue reset      core reset, link reset or BIST running     both sides of the subsum FIFO, the
                                                            frame-start queue and the result queue,
                                                            and the cell pipeline (sequencer, cell
                                                            index, credits, restart bits)
SPI reset        ``rst_n`` low or ``spi_cs_n`` high         SPI shifter
===============  =========================================  ==========================================

The queue reset has one synchronizer in each of the two domains. Each side of
the subsum FIFO, the frame-start queue and the result queue stops at its own
assertion, and keeps its pointers until both sides have stopped. The core side
raises a stopped flag one cycle after its last write to the result queue. The
link side judges the result queue two ``lnk_clk`` cycles after it sees that flag
and raises a judged flag, after which each side clears its pointers. Neither
side therefore acts on a pointer that jumps. The handshake takes a few
``lnk_clk`` cycles, far less than an SPI transaction or a BIST run. The status
counters are cleared only by ``rst_n`` (or the CNT_CLEAR command). The shadow
registers, CTRL and REC_ADDR are reset by ``rst_n`` directly, with no
synchronizer, and are kept by all other resets.

6.2 Outcome in mid-traffic
--------------------------

The outcome of each reset, applied alone while frames and results are moving, is
given below.

==============  ==============================  =============================  ===========================
Reset           Dropped and counted             First frame start accepted     First SPI transaction
==============  ==============================  =============================  ===========================
``rst_n`` pad   everything, and the counters    a frame start launched on the  first rising edge of
                are cleared                     4th rising edge of             ``spi_sclk`` at least
                                                ``lnk_clk`` after ``rst_n``    100 ns after ``rst_n``
                                                rises, or later, is accepted   rises
core reset      subsums in the FIFO, queued     a frame start launched on the  the next transaction
                results and closing cells in    4th rising edge of
                flight, counted once in         ``lnk_clk`` after the write
                CNT_DROPPED if a result or a    that clears CTRL.core_reset,
                closing cell was lost. A        or later, is accepted
                result whose first beat has
                left is finished
link reset      as the core reset, but a        a frame start launched on the  not affected
                result whose first beat has     4th rising edge of
                left is cut                     ``lnk_clk`` after the write
                                                that clears CTRL.link_reset,
                                                or later, is accepted
BIST            as the core reset               a frame start launched on the  not affected
                                                4th rising edge of
                                                ``lnk_clk`` after BIST ends,
                                                or later, is accepted
SPI reset       the transaction in progress     not affected                   the next fall of
                                                                               ``spi_cs_n``
==============  ==============================  =============================  ===========================

A domain released from CTRL leaves reset within four of its own clock cycles
after the releasing write (the 24th rising edge of ``spi_sclk`` of that
transaction).

CNT_DROPPED counts a queue reset once, in the ``clk`` cycle after it releases in
the core domain, if it dropped a result from the result queue, cut a result at
the pins or dropped a closing cell in flight. A result whose first beat began
before the link domain stopped is not in the queue, so a core reset or BIST
finishes it and does not count it. A link reset cuts every beat launched on the
two rising edges of ``lnk_clk`` before the falling edge at which its
synchronizer asserts, because the pins were masked before the correlator took
those beats. A closing cell is in flight from the cycle in which its closing
subsum enters the cell pipeline until its result is written to the queue. A
reset written within the metastability window of a synchronizer may be judged
at either of two adjacent edges.

After any queue reset the link side writes nothing until a subsum with
``lnk_frame`` set, all cells restart in the first complete frame (section 3.6),
and ``res_valid`` stays low for at least one ``lnk_clk`` cycle before the next
result. The output stage that holds a started result is reset only by the link
reset, so a core reset or BIST never cuts a result after its first beat. A core
reset also returns the active configuration to its reset values, while the
shadow registers keep theirs, so the host must send APPLY again.

The link port and the result port accept and send nothing while the logic behind
them is in reset. The port-level view of each case is given in the interface
specification, section 6.

7 Error behaviour
=================

A frame must hold exactly 512 valid subsums. The link receiver counts the
subsums of each frame and applies the rules below to each valid subsum.
"Waiting" is the state after a queue reset or an overflow, which ends at the
next subsum with ``lnk_frame`` set.

=================================  ===============================================
Subsum                             Action
=================================  ===============================================
``lnk_frame`` set                  If not waiting and the count is not 512, a
                                   short frame is counted. A frame-start entry is
                                   pushed with ``error`` set if the previous frame
                                   was damaged or this is the first frame after a
                                   queue reset. The count becomes 1
``lnk_frame`` clear, waiting       discarded
``lnk_frame`` clear, count 512     discarded, and the frame is damaged. A long
                                   frame is counted once per frame
``lnk_frame`` clear, otherwise     written, and the count is incremented
FIFO or frame-start queue full     discarded with the rest of its frame (the
                                   receiver waits), the frame is damaged, and an
                                   overflow is counted
=================================  ===============================================

A frame start with ``error`` and a frame start that finds the cell index below
512 both set all restart-pending bits. Each of these errors therefore restarts
all cells at the next complete frame. The cells of a short frame that received
their subsum are processed normally, and those that closed send their results. A
long frame is processed for its first 512 subsums. No subsum is ever processed
as that of another cell, because the cell index is set only from a frame-start
entry and the entry is never seen after its word (section 5).

Short frames, long frames and overflows are counted in CNT_SHORT, CNT_LONG and
CNT_OVERFLOW, and queue resets that drop results in CNT_DROPPED (interface
specification, section 5).

8 Memories
==========

All 12 macros are SRAMs of the kit with BIST ports. The cell index is the
address of all of them.

==========================  ===============================  ==============  ===================
Instances                   Macro                            Use             Clocks
==========================  ===============================  ==============  ===================
``u_fifo``                  RM_IHPSG13_2P_512x16_c2_bm_bist  subsum FIFO     A writes on
                                                                             ``lnk_clk``, B
                                                                             reads on ``clk``
``u_hist0`` to ``u_hist4``  RM_IHPSG13_1P_512x64_c2_bm_bist  history, four   ``clk``
                                                             slots each
``u_acc0`` to ``u_acc4``    RM_IHPSG13_1P_512x64_c2_bm_bist  accumulators,   ``clk``
                                                             four phases
                                                             each
``u_rec``                   RM_IHPSG13_1P_512x32_c2_bm_bist  record          ``clk``
==========================  ===============================  ==============  ===================

Slot ``k`` of the history of a cell is held in ``u_hist(k / 4)``, lane ``k mod
4``, bits ``16 (k mod 4) + 15`` down to ``16 (k mod 4)``. Phase ``f`` of the
accumulators is held in ``u_acc(f / 4)``, lane ``f mod 4``, as a 16-bit unsigned
value. The record word is packed as below.

=========  ============  ==========================================
Bits       Field         Content
=========  ============  ==========================================
31:27      best_phase    best phase of the last close
26:11      metric        accumulated value of the best phase
10:5       windows       windows completed in the current dwell
4:0        slot          slot of the next subsum in the window
=========  ============  ==========================================

Both BIST clock pins of each macro are tied to ``clk``, and ``A_DLY`` and
``B_DLY`` are tied to 1. The read data of a 512x64 macro appears 6.4 to 6.6 ns
after its clock at the slow corner (kit Liberty), and each output bus is
therefore captured in a register placed at the macro pins, with no logic in
between. The data and mask inputs need up to about 1 ns of hold at the slow
corner. The clock pins of the macros are therefore taken from a trunk of their
own, ahead of the registers around them, which helps both the read path and that
hold. Each tap is aimed from its macro's own paths. Delay cells move it later
until the worse of its read and input-hold slacks equals the worse of its write
and read-hold slacks, and it stays at least 0.2 ns ahead of the registers on
those paths. The final report lists each clock pin's lead with those four
slacks, and fails on a tap behind its registers or on a negative slack.

SRAM accesses dominate the current. A 512x64 macro takes 70 to 90 pJ per access
(typical Liberty), and the enable of each macro is therefore asserted only on a
real access.

9 Floorplan
===========

9.1 Outline
-----------

The north edge carries the 25 pads of the link, the result port and their I/O
supply, in the order given in the integration notes, section 1, and it sets the
die width. The kit's pad cells are 80 um wide and 180 um deep, and its corner
cells are 180 um square. The 25 pads with the I/O fillers between them take
about 2,040 um (an average pitch of about 81.6 um), the two corners add 360 um,
and the bond pads (70 um) and the seal-ring offset (70 um) add 140 um on each
side. The die is therefore about 2,680 um wide. A 40 um band on each side
between the pad ring and the core holds the core supply ring, which leaves a
core width of about 1,960 um. This equals two 512x64 macros (784.48 um each) and
a spine of about 390 um between them.

Utilization is counted as standard-cell plus macro area over core area and must
be 53%. The macros take 1.669 mm² (ten 512x64 macros at 0.150 mm², the 512x32
record at 0.080 mm² and the two-port FIFO at 0.088 mm², from the kit LEF). With
about 0.5 mm² of standard cells (an estimate before synthesis) the core area is
2.17 / 0.53 = 4.10 mm², and the core is about 2,090 um high. The pad ring, the
bond pads, the seal ring and the 40 um band add 360 um above and below, which
gives a die of about 2,680 by 2,810 um.

These figures are estimates. Scan, the clock tree and repair buffers add about
25% to the synthesized area, and utilization is that of the finished layout. The
outline is therefore fixed at RTL freeze from the cell area of the first routed
pass (run ``eco_first``): 619,962 um² of standard cells and 1,669,226 um² of
macros at 53% need a core of 4.32 mm², which is 584 rows (2,207.52 um) over the
1,959.84 um core width.

The frozen outline is given in the table below. The utilization of the final
layout moves with closure while the outline does not, and it must stay between
51% and 55%.

==========  ===============================  ==============================
Item        Lower left (um)                  Upper right (um)
==========  ===============================  ==============================
Die         0, 0                             2,680, 2,933.28
Core        360, 362.88                      2,319.84, 2,570.40
==========  ===============================  ==============================

The two channels between the macro pairs serve two macros on each side and
are 330 um high. The band south of the columns serves one macro on each side
and is about 221 um high, and the north band is 120 um high.

After the freeze the final report judges the frozen outline, whose
utilization must lie in its window, and it also proposes the outline that
53% would give the logic of the current layout. The proposal fails when it
would leave less than a 180 um channel under the macro columns, which tells
that the logic has grown past what the floorplan can take at the next freeze
of the outline. The proposal of release 1.1.1 (171.9 um, run ``rel_d``) stays
a listed miss: the frozen outline is kept, and no build uses the proposed one.

9.2 Placement
-------------

The macros stand in two columns flush with the west and east core edges. All
pins of a macro are on one long edge, and the macros are therefore paired with
their pin edges facing across a shared channel. The columns are listed below
from north to south.

======  =========================================================================
Column  Macros from north to south
======  =========================================================================
West    ``u_fifo`` (pins north), ``u_hist0`` (pins south), channel, ``u_hist1``
        (pins north), ``u_hist2`` (pins south), channel, ``u_hist3`` (pins
        north), ``u_hist4`` (pins south), channel
East    ``u_rec`` (pins north), ``u_acc0`` (pins south), channel, ``u_acc1``
        (pins north), ``u_acc2`` (pins south), channel, ``u_acc3`` (pins
        north), ``u_acc4`` (pins south), channel
======  =========================================================================

Each channel is 220 um high and holds the capture and write registers of its
macros. The plan gave about 100 um, but at that height global routing did not
converge at the mouths of the accumulator channels (Jabiru-SCS Design Review,
section 4). A north band of about 120 um under the north pads holds the DDR capture
flops beside the link pads, the FIFO ports, the sequencer and, on the east, the
result queue and the output flops beside the result pads. With these heights
both columns reach about 1,770 um below the core top edge, which leaves a south
band of about 350 um (the last channel included) for BIST, test and the clock
root.

The combiner sits in the spine at the height of the middle channels. A bit from
the far end of an outer channel travels about 780 um along the channel and 480
um along the spine, about 0.8 ns at the slow corner, so each channel meets the
spine through a transport register and the first adder stage starts from those
registers. The new subsum is merged into the row in each history channel, so
only the subsum and its slot travel back from the spine. The accumulate and
best-phase logic sit in the east half of the spine, and the SPI logic at the
east edge. Metal5 over the macros is left to the macro grid, because no signal
route crosses a macro. Signals use Metal1 to Metal5.

10 Power grid
=============

The core grid uses TopMetal2 (horizontal) and TopMetal1 (vertical) straps over
the whole core, tied to a core ring on both layers that reaches the twelve core
supply pads. Metal5 straps (horizontal) are placed only over the macros, where
they cross the Metal4 supply pins of the macros and are joined to TopMetal1.
Both supply pins of each macro (``VDD`` and ``VDDARRAY``) go to the core
``VDD``. The standard-cell rails on Metal1 reach TopMetal1 through via stacks,
so Metal2 to Metal5 stay free for signals apart from the stack landings, and
the spine keeps Metal5 for signals. ``flow/tcl/pdn.tcl`` builds the grid.

With no core pad on the north edge, the supply reaches the spine from three
sides. The east and west core pads stand at the height of the combiner, which
draws most of the logic current of the aligned close, and the south pads stand
on both sides of the spine with ``clk`` between them. Each rail has two pads on
each of the three edges.

10.1 Straps and rings
---------------------

The table below gives the shapes of each rail. VDD and VSS straps of one layer
alternate, so a strap of the other rail lies half a pitch away. The pitch of
60.48 um is 126 placement sites and 16 rows, so every TopMetal1 strap meets the
same rails at the same points. The two rings lie 5.0 um apart, which is the
space that the kit's recommended rule TM2.bR asks beside a TopMetal2 line wider
than 5 um over a run of more than 50 um. The outer ring then ends 29 um outside
the core, inside the 40 um band.

=============  ==========  ========  ===================  ==========================
Layer          Direction   Width     Pitch of one rail    Extent
=============  ==========  ========  ===================  ==========================
Metal1         horizontal  0.44 um   7.56 um (two rows)   standard-cell rows
Metal5         horizontal  2.0 um    24.0 um              over the macros only
TopMetal1      vertical    4.0 um    60.48 um             whole core, to the ring
TopMetal2      horizontal  4.0 um    60.48 um             whole core, to the ring
ring           both        10.0 um   5.0 um apart         4.0 um outside the core
=============  ==========  ========  ===================  ==========================

10.2 Via stacks
---------------

The grid generator places the via arrays below at each crossing of two supply shapes
of one rail. The counts are those of the database of run ``eco_first`` for VDD
and VSS.

===============================================  ===========  ===========  =============
Joint                                            Array        Cuts         VDD / VSS
===============================================  ===========  ===========  =============
Metal1 rail to TopMetal1 strap, Via1 to Via4     4.0 x 0.44   10 each      5,094 / 5,005
Metal1 rail to TopMetal1 strap, TopVia1          4.0 x 0.44   4            5,094 / 5,005
Metal1 rail to ring, Via1 to Via4                10.0 x 0.44  24 each      234 / 229
Metal1 rail to ring, TopVia1                     10.0 x 0.44  11           234 / 229
512x64 and 512x32 pin to Metal5 strap, Via4      2.81 x 2.0   24           5,416 / 5,800
512x16 pin to Metal5 strap, Via4                 4.42 x 2.0   36           144 / 144
Metal5 strap to TopMetal1 strap, TopVia1         4.0 x 2.0    4            1,150 / 1,159
TopMetal1 strap to TopMetal2 strap, TopVia2      4.0 x 4.0    4            1,120 / 1,120
===============================================  ===========  ===========  =============

The supply pins of the periphery of a 512x64 macro are 38.8 um tall, so one or
two Metal5 straps cross each of them. The whole power of one accumulator macro
with counted accesses (2.08 mW in run ``eco_first``, 2.40 mA at 1.25 times the
load) would use 25% of the limit of one such 24-cut array, so no pin depends
on a single crossing.

10.3 Limits
-----------

The statement of work, section Targets, limits the static drop to 2% per rail at
1.25 times the aligned-close power. Static drop scales with the load current, so
at the measured power the limit is 2% / 1.25 = 1.6% of the slow corner supply,
1.6% of 1.08 V = 17.3 mV. The power is taken at the slow corner over the
aligned-close window of section 4. As the chip is one flat level, the whole 17.3
mV belongs to this level and is not shared out.

Each supply wire and via must carry less than 70% of the DC current limit of the
technology LEF at 1.25 times the same power. The LEF allows 15 and 16 mA/um on
TopMetal1 and TopMetal2, 1 mA/um on Metal1 and 2 mA/um on Metal2 to Metal5, and
0.4 mA per cut on Via1 to Via4, 1.4 mA on TopVia1 and 10 mA on TopVia2. A
standard-cell rail of 0.44 um may therefore carry 0.246 mA at the measured
power, and the rule binds at the rails where they leave a via stack.

10.4 Aligned-close load
-----------------------

SRAM accesses are the largest single part of the aligned-close power. The
sign-off power check prices a macro's clock energy from the duties of its
enable pins taken as independent, which in this design gives about a quarter
of the true access power, because the enables of one access rise together for
one cycle. The access energies below are those of the kit's SRAM Liberty at
the slow corner (IHP SG13G2 SRAM Liberty, libraries
``RM_IHPSG13_*_slow_1p08V_125C``, clock pins, ``internal_power``). The
write-through energy equals the Total Typical Power at ``wc_1d08V_125C`` in
each macro's datasheet, section Power Characteristics.

==================================  ==========  ==========  ==============
Macro                               Read (pJ)   Write (pJ)  Both (pJ)
==================================  ==========  ==========  ==============
RM_IHPSG13_1P_512x64_c2_bm_bist     55.88       66.28       71.40
RM_IHPSG13_1P_512x32_c2_bm_bist     29.17       35.05       37.39
RM_IHPSG13_2P_512x16_c2_bm_bist     15.81       19.43       20.39 per port
==================================  ==========  ==========  ==============

``scripts/sram_power.py`` counts the reads and writes of each macro in the
window from the sign-off activity, prices them with these energies, and gives
for each macro type the power that the enable duties leave out. The
configuration adds it to every instance of the type as ``power.macro_mw``. In
run ``eco_first`` the count was 512 reads and 512 writes of each accumulator
macro, 512 reads of each history macro, 517 reads and 518 writes of the record
and 513 writes and 515 reads of the FIFO, 16.48 mW of SRAM access power
against 3.93 mW priced. The per-type mean puts 0.34 mW too little on each
accumulator macro and as much too much on each history macro, which
``scripts/em_check.py --sram-power`` restores for the current check.

10.5 Analysis
-------------

Power and drop are the sign-off command's ``power`` and ``ir`` checks. The drop
is solved on each rail with the kit's layer resistances, fed at the TopMetal2
bond pads of the six pads of that rail, with each instance's power as a current
at its supply pins. The pads' own current is left out.

``scripts/em_check.py`` reads the solver's segment currents (``ir/VDD`` and
``ir/VSS.current.csv``) and the routed DEF, scales each current by 1.25 and
judges it against the LEF limit of its layer, taking the width of the wire at
the segment or the cuts of the via array that the row stands for. A via array
that the solver keeps as one connection shares its current among all of its
cuts. An array that the solver splits into several connections is judged one
cut per connection. Links from the rails to cell pins lie off the wiring and
are listed, not judged. ``scripts/drop_map.py`` draws the worst drop of each 6
um square of the die from ``ir/NET.voltage.csv``.

10.6 Results
------------

The table below gives the figures of run ``eco_first``, whose power left the
SRAM accesses underpriced, of run ``eco_first_sram``, the power and drop
checks on the same database and activity with ``power.macro_mw`` set, and of
the release run ``eco_release`` (sign-off and ``make signoff``, with
``power.macro_mw`` set). The electromigration figure is the worst use of any
wire or via at 1.25 times the load, after the per-instance correction of
section 10.4.

==========================  ==================  ==================  ==================  ==========
Figure                      ``eco_first``       ``eco_first_sram``  ``eco_release``     Limit
==========================  ==================  ==================  ==================  ==========
core power (pads left out)  37.58 mW            50.12 mW            47.40 mW            \-
VDD drop                    0.382% (4.13 mV)    0.467% (5.05 mV)    0.407% (4.39 mV)    1.6%
VSS drop                    0.307% (3.32 mV)    0.364% (3.93 mV)    0.340% (3.67 mV)    1.6%
VDD drop at 1.25x           0.478%              0.584%              0.508%              2%
worst electromigration      50.1% (estimate)    48.2%               38.7%               70%
==========================  ==================  ==================  ==================  ==========

In ``eco_first`` the worst drop lies in the spine on the east edge of the
combiner, about 1 mm from the nearest pads, and with the corrected load the
worst VDD point moves to the north band beside ``u_rec``. In ``eco_release``
the worst VDD pin is at (1828, 2015), north-east of the combiner's cells, and
the worst VSS pin at (1876, 2374) in the north band, 1.12 mm and 1.32 mm
from their nearest feed pads. The drop uses 25% of its budget, and the worst
current, in a VDD Metal1 rail where it leaves the east ring stack, reaches
38.7% of the LEF limit against the 70% allowed.

11 Test
=======

11.1 Scan
---------

The scan flops form eight chains of equal length, about 500 flops each. Chain
``i`` enters at ``lnk_d[i]`` and leaves at ``res_d[i]``, where a mux in the RTL
selects the chain output in ``test_mode``. Shift runs at 25 MHz on ``clk``,
which the test-mode muxes of section 5 bring to all scan flops. A full load
takes about 20 us.

The DDR capture flops of the link run on the falling edge. They are placed at
the head of their chain, ahead of all rising-edge flops, or separated from the
rest of the chain by a lockup latch, so that each element of the chain takes
exactly one shift cycle. Each clock gate (``scs_clock_gate``) takes ``scan_en``
on its test pin, which keeps gated flops shifting. A chain never ends on the
first stage of a synchronizer.

11.2 Memory BIST
----------------

Memory BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up
r0) with a solid and a checkerboard background on all twelve macros through
their BIST ports at 117.5 MHz. The macros are tested in four groups of three,
one group after another.

=====  ==========================================
Group  Macros
=====  ==========================================
0      ``u_fifo``, ``u_hist0``, ``u_hist1``
1      ``u_hist2``, ``u_hist3``, ``u_hist4``
2      ``u_rec``, ``u_acc0``, ``u_acc1``
3      ``u_acc2``, ``u_acc3``, ``u_acc4``
=====  ==========================================

The groups keep the aligned close the peak load. All twelve macros at once would
take about 805 pJ a cycle, about 95 mW of SRAM power, three times the aligned
close, while three 512x64 macros take about 26 mW (estimates from typical
Liberty). The power of the BIST run is measured in the first full pass and
recorded beside the aligned-close power in runs/.

The controller broadcasts the enable, read, write, address, background code and
invert bit. Each SRAM wrapper expands the background (code 0 sets all bits to
the invert bit, and code 1 sets bit ``j`` to ``j[0] ^ addr[0] ^ invert``),
compares its own read data one cycle after the read and keeps a sticky fail
flag. Only that flag returns from each macro. March C- takes ten operations per
word, one a cycle, so a group takes 10,240 cycles with its two backgrounds. A run
sets done and ``irq`` 40,968 ``clk`` cycles after the start is executed
(0.349 ms at 117.5 MHz). The four groups take 40,960 of these cycles, and the
drain before and after them takes the other eight.

While BIST runs the queue reset is held. Leaving BIST therefore resets the FIFO
and restarts all cells, as a core reset does, because the March data is left in
the macros. The register that drives the ``BIST_EN`` pins of the macros is
``bist_enable`` in ``scs_bist``.

12 Timing modes
===============

Three timing modes are signed off at the slow and fast corners. The modes are
set as below.

========  =============  ===========  =================================================
Mode      ``test_mode``  ``scan_en``  Clocks and settings
========  =============  ===========  =================================================
func      0              0            ``clk`` 117.5 MHz, ``lnk_clk`` and ``res_clk``
                                      50 MHz, ``spi_sclk`` 20 MHz
shift     1              1            ``clk`` 25 MHz drives all scan flops
bist      0              0            as func, with ``bist_enable`` held at 1 by case
                                      analysis
========  =============  ===========  =================================================

The clock uncertainty is 0.25 ns for setup and 50 ps for hold in all modes. The
link and result port budgets of the interface specification, section 1, hold in
func and bist, because BIST clocks the same ports.

13 Power targets of release 1.1
===============================

Release 1.1 recovers power at the function, speed, outline and pads of
release 1.0.1. Each target is measured by the whole sign-off run of the
release, with the workload, mode and corner of release 1.0.1 (the aligned
close, ``func``, slow corner for power). The release 1.0.1 figures are those
of run ``release_1_0_1`` (README, section "Release 1.0.1").

============================================  ==============  ====================
Item                                          Release 1.0.1   Release 1.1
============================================  ==============  ====================
Clock power (``clock_power_mw``)              14.28 mW        at most 9.0 mW
Power at the aligned close (``power_mw``,     64.23 mW        at most 58.0 mW
SRAM accesses counted)
Worst hold slack, every mode and corner       +0.0223 ns      at least +0.020 ns
Worst setup slack, ``func`` and ``bist``,     +0.221 ns       at least +0.200 ns
slow corner
Power of the cells that fix hold (hold        0.572 mW (run   recorded, lower than
repair, port hold cells, clock delay cells)   split_1_0_1)    release 1.0.1
Every other target of the README's table      as in the       still met, same
                                              README          verdict
============================================  ==============  ====================

The setup floor gives up 21 ps of the released margin for the skew that a
resized clock tree moves; power recovery itself keeps every path it touches
at +0.200 ns or more. Cells that fix hold are judged by their power in the
sign-off power table (``power/instances.tsv``), not by a count: the final
report counts only the hold repair cells (``hold*``), while clock delay cells
that stand in for hold buffers switch every cycle and count in the clock
power. Clock slew at register pins stays at most 150 ps at the typical
corner, port skew within its bars (0.6 ns in ``func``, 1.2 ns in
``shift``), utilization 51% to 55%, and IR drop, electromigration, density, DRC and LVS as in release
1.0.1. The pads' power is set by the loads of the interface specification
and is not a target.

14 Spare cells
==============

Spare cells for metal-only changes are deferred, and the layout holds none. The
plan below is that of the deferred groups, whose placement and check scripts
stay in the tree outside the build.

14.2 Plan
---------

A metal-only fix replaces a few gates of one unit: an inverted or gated
enable, a changed compare, a swapped select, or one more state bit. Each group
therefore holds the cells below, and every input is tied through the kit's tie
cells, which are counted apart.

=====================  =====  ==================================================
Cell                   Count  Use
=====================  =====  ==================================================
``sg13g2_inv_1``       2      polarity, enables
``sg13g2_buf_2``       1      drive, delay on a short path
``sg13g2_nand2_1``     2      gating, any function with the inverters
``sg13g2_nor2_1``      2      gating, any function with the inverters
``sg13g2_a21oi_1``     1      AND-OR term of a decode
``sg13g2_o21ai_1``     1      OR-AND term of a decode
``sg13g2_xor2_1``      1      sign and compare logic
``sg13g2_mux2_1``      1      select, bypass
``sg13g2_sdfrbpq_1``   2      state bit, retiming
``sg13g2_tielo``       4      ties of 30 inputs
``sg13g2_tiehi``       1      ties of the two reset pins
=====================  =====  ==================================================

A group thus holds 13 spare cells and 5 tie cells, 18 cells and 263.1 um² in
all. The tie cells keep the Liberty fanout limit of 8, and every tie cell
drives only inputs of its own group. Outputs are left open, so no spare cell
is in the path of any net of the design.

The number of groups follows from the reach. About 2.48 mm² of rows lie
outside the macros and their halos. A Manhattan reach of 190 um, which leaves
10 um of the 200 um for legalization, covers 0.072 mm² per group at best, or
35 groups. The rows do not allow that packing: the north band is 110 um deep,
the south band 211 um, the two channels 310 um and the spine 371 um wide, so
each diamond of reach is cut by the macros, and a channel needs two lines of
groups to reach the rows at the macro pins of both sides. The flow covers the
rows with a diamond lattice of sites moved onto the rows, adds sites where
rows are left out of reach and drops sites that others cover, and takes the
fewest of 144 lattice offsets. On the frozen floorplan this gives 76 groups
(run ``spare_a``): 988 spare cells and 380 tie cells, 1,368 cells and
19,996 um², about 3.5% of the standard-cell area of release 1.1 and 0.46% of
utilization. A fix larger than one group takes cells from a neighbouring
group, whose site lies 270 to 380 um away, and is timed on its routed wires
like any change.

14.3 Spare flops
----------------

The spare flops are the design's scan flop, since the floorplan check holds
every flop to a scan flop. Their clock pins are tied low and join no clock
tree. On the release 1.1 sign-off, the clock network draws about 1.9 uW per
register clock pin at 117.5 MHz including its share of tree buffers, so 152
spare flops on the tree would cost about 0.3 mW. The power goal leaves
1.45 mW (56.55 mW against 58.0 mW), less than the clock row's 2.19 mW of
headroom, and it must also carry the clock-gate fix of release 1.2. A later
change that uses a spare flop therefore routes a clock branch to it in metal
from the nearest leaf buffer and checks its skew and hold on the routed
database.

The spare flops join no scan chain. Their scan enable and scan input are tied
low, so the eight chains keep their lengths. A later fix that takes a spare flop must state how that flop is
tested. The asynchronous reset pin (``RESET_B``) is tied high, inactive.

14.4 Spare cells in the layout
------------------------------

The deferred scripts create the groups at the end of the hook after global
placement, once
the chains are stitched, so that no spare flop can join a chain. Their supply
pins are connected next, and only then are the spare gates, tie cells and tie
nets marked ``dont_touch``, because a protected cell refuses its supply
connection. The spare flops stay free until the clock-tree scripts have run,
because the tree builder stops at a protected register, and are protected
before global routing. Detailed placement legalizes the groups with the rest.
No site is placed in the last 50 um of a channel at the spine, whose rows the
crossing wires need.
