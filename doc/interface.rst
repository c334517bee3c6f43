==================================
Jabiru-SCS Interface Specification
==================================

1 Ports
=======

Jabiru-SCS connects to the correlator through a DDR link input and a result
output, both on the link clock, and to a host through an SPI port. All signal
pads are 3.3 V CMOS pads of the kit on IOVDD. The budgets below are those of the
statement of work, section Targets, except that of ``irq``, which the
constraints set. An input delay is the time from the named clock edge at its pin
to the new value at the data pin. An output delay is the time before the
capturing clock edge at its pin by which the data must be valid at the data pin.

=================  ===  ======================  ======================  ============================
Port               Dir  Pad cell                Clock                   Budget
=================  ===  ======================  ======================  ============================
``lnk_d[7:0]``     in   sg13g2_IOPadIn          ``lnk_clk``, both       input delay 1.0 to 4.5 ns
                                                edges
``lnk_valid``      in   sg13g2_IOPadIn          ``lnk_clk`` rising      input delay 1.0 to 4.5 ns
``lnk_frame``      in   sg13g2_IOPadIn          ``lnk_clk`` rising      input delay 1.0 to 4.5 ns
``lnk_clk``        in   sg13g2_IOPadIn          clock                   50 MHz
``res_d[7:0]``     out  sg13g2_IOPadOut16mA     ``res_clk`` rising      output delay 0 to 9 ns into
                                                                        10 pF
``res_valid``      out  sg13g2_IOPadOut16mA     ``res_clk`` rising      output delay 0 to 9 ns into
                                                                        10 pF
``res_clk``        out  sg13g2_IOPadOut16mA     ``lnk_clk`` forwarded   10 pF
``spi_sclk``       in   sg13g2_IOPadIn          clock                   20 MHz at most
``spi_cs_n``       in   sg13g2_IOPadIn          ``spi_sclk`` rising     input delay 0 to 20 ns
``spi_mosi``       in   sg13g2_IOPadIn          ``spi_sclk`` rising     input delay 0 to 20 ns
``spi_miso``       out  sg13g2_IOPadOut4mA      ``spi_sclk`` rising     output delay 0 to 25 ns
``clk``            in   sg13g2_IOPadIn          clock                   117.5 MHz, 25 MHz in shift
``rst_n``          in   sg13g2_IOPadIn          asynchronous            none
``scan_en``        in   sg13g2_IOPadIn          static in func          none
``test_mode``      in   sg13g2_IOPadIn          static                  none
``irq``            out  sg13g2_IOPadOut4mA      ``clk`` register        valid within 50 ns of its
                                                                        ``clk`` edge (read as a level)
=================  ===  ======================  ======================  ============================

The remaining 18 pads are supplies. Their positions are given in the integration
notes, section 1.

The statement of work gives a board load of 10 pF for the result port only. The
slow outputs (``spi_miso`` and ``irq``) are timed into the same 10 pF as an
assumption, and every input is assumed to be driven by a sg13g2_buf_8-class
driver.

In scan shift (``clk`` at 25 MHz) the tester budgets below replace those of the
table above. The tester drives the
inputs 5 to 10 ns after the rising edge of ``clk`` and strobes the outputs
ahead of it. Every scan chain starts on a flop that captures on the falling
edge, so the scan inputs have half a shift period of hold.

===  ===================================  ======================================================
Dir  Budget in shift                      Ports
===  ===================================  ======================================================
in   input delay 5 to 10 ns from the      ``lnk_d[7:0]``, ``lnk_valid``, ``lnk_frame``,
     rising edge of ``clk``               ``spi_mosi``, ``spi_cs_n``
out  output delay 0 to 10 ns at the       ``res_d[7:0]``, ``res_valid``, ``spi_miso``
     rising edge of ``clk``
===  ===================================  ======================================================

2 Link input
============

2.1 Timing
----------

The correlator forwards ``lnk_clk`` at 50 MHz and sends at most one subsum per
cycle. For a subsum it drives ``lnk_valid``, ``lnk_frame`` and the I byte on
``lnk_d`` from a rising edge of ``lnk_clk``, and the Q byte from the following
falling edge. The chip captures I, ``lnk_valid`` and ``lnk_frame`` on that
falling edge and Q on the next rising edge. In a cycle with ``lnk_valid`` low,
``lnk_d`` and ``lnk_frame`` are ignored. The link has no flow control.

The core takes the words from the FIFO through a three-word read-ahead buffer,
which pops at most three words in four ``clk`` cycles, and the sequencer starts
at most one cell in two cycles. Both rates exceed that of the link (one subsum
per 2.35 ``clk`` cycles), so the FIFO fills only while closing cells are
processed (specification, section 4).

2.2 Frames
----------

A frame is the 512 subsums of one millisecond, in cell order. ``lnk_frame`` is
set with the subsum of cell 0 and clear with all other subsums. Cycles with
``lnk_valid`` low may fall anywhere in a frame. A frame with fewer or more than
512 subsums, and a subsum that finds the FIFO full, are handled as given in the
specification, section 7. While the logic behind the link is in reset, and after
each reset until the next subsum with ``lnk_frame`` set, the link accepts
nothing.

3 Result output
===============

3.1 Result word
---------------

Each closing cell sends one 16-bit result, laid out as below.

=======  ===========  ======================================================
Bits     Field        Meaning
=======  ===========  ======================================================
15       done         the dwell of the cell is complete
14       detect       the metric is at or above THRESHOLD
13:9     best phase   L5: overlay phase. L1: edge position (the data bit
                      changes between slots ``e - 1`` and ``e``, and 0 means
                      that the window starts on a bit edge)
8:0      cell         cell index
=======  ===========  ======================================================

Results leave in the order in which the cells closed, which is frame order and
then cell order. The metric and the window count are read through SPI (REC_STATE
and REC_METRIC).

3.2 Beats
---------

A result is sent in two beats, low byte first. ``res_valid`` is high with both
beats, beat 0 carries bits 7:0 on ``res_d`` and beat 1 carries bits 15:8.
Results may follow back to back, and ``res_valid`` can then stay high for any
even number of cycles. While ``res_valid`` is low, ``res_d`` carries no meaning.
``res_d`` and ``res_valid`` are launched on the rising edge of ``lnk_clk``, and
``res_clk`` is ``lnk_clk`` forwarded through the same pad type. The correlator
samples on the next rising edge of ``res_clk``.

A link reset can end a result after its first beat. After each queue reset
``res_valid`` stays low for at least one cycle before the next result. The
receiver must therefore pair beats as follows: a cycle with ``res_valid`` low
restarts the beat count, the first high cycle after it is beat 0, and a single
beat followed by a low cycle is discarded.

4 SPI
=====

4.1 Transactions
----------------

The SPI port is a slave in mode 0 (``spi_sclk`` idle low, data sampled on rising
edges), most significant bit first, at up to 20 MHz. A transaction starts when
``spi_cs_n`` falls and ends when it rises. Both directions are timed against the
rising edge of ``spi_sclk``. A new ``spi_mosi`` bit may reach the pin from 0 to
20 ns after a rising edge, and the chip samples it on the next rising edge. The
chip changes ``spi_miso`` after rising edges, and the host samples it on the
following rising edge. ``spi_cs_n`` must fall at least 25 ns before the first
rising edge, rise no earlier than 25 ns after the last one, and stay high for at
least 50 ns between transactions.

The first eight bits form a header, in which bit 7 is 1 for a read and 0 for a
write and bits 6:0 hold the address. The rising edges of a transaction are used
as below.

=============  =======================================  ============================================
Rising edge    ``spi_mosi`` sampled                     ``spi_miso`` launched after the edge
=============  =======================================  ============================================
1              header bit 7 (read or write)             0
2 to 8         address bits 6 to 0                      0
9 to 24        write: data bits 15 to 0                 0
9 to 15        read: ignored                            0
16 to 31       read: ignored                            read data bits 15 to 0
32 and later   ignored                                  0
=============  =======================================  ============================================

A write takes effect at rising edge 24. If ``spi_cs_n`` rises before edge 24,
nothing is written. Edges after the 24th of a write and after the 32nd of a read
are ignored. Outside read data ``spi_miso`` is 0.

4.2 Core registers and commands
-------------------------------

Registers of the SPI domain are read and written within the transaction.
Registers of the core domain are read through a request to the core, made at
edge 8 and answered with data loaded at edge 16. A core register that is not
answered by edge 16 reads as 0. The commands (APPLY, RESTART, BIST_CTRL and
CNT_CLEAR) are requests made at edge 24, and the core executes them within 10
``clk`` cycles of edge 24.

Reads and commands share one request path, which holds one request at a time. A
request is outstanding until its acknowledgement has passed the two-flop
synchronizer on the SPI side, which is clocked by ``spi_sclk``. A request made
while another is outstanding is ignored (a read returns 0 and a command is not
executed) and sets STATUS.spi_busy_error, which stays set through core and link
resets and BIST until CNT_CLEAR or ``rst_n``.

5 Register map
==============

All registers are 16 bits wide. Unmapped reads and reads of write-only registers
return 0, and writes to unmapped or read-only registers are ignored. The
registers are listed below. Reset values are those after ``rst_n``.

=======  ===============  ======  =======  ========  ===================================================
Address  Name             Access  Domain   Reset     Content
=======  ===============  ======  =======  ========  ===================================================
0x00     ID               R       SPI      0x5C5A    device identifier
0x01     CTRL             R/W     SPI      0x0000    [0] core_reset, [1] link_reset
0x02     APPLY            W       command  none      take the shadow configuration at the next frame
                                                     start (data ignored)
0x03     RESTART          W       command  none      [7:0] groups to restart at the next frame start
0x04     GROUP_MODE       R/W     shadow   0x0000    [7:0] group ``g`` is L5 (1) or L1 (0)
0x05     GROUP_OVERLAY    R/W     shadow   0x0000    [7:0] the L5 cells of group ``g`` use overlay 1 (1)
                                                     or overlay 0 (0)
0x06     DWELL            R/W     shadow   0x0000    [5:0] windows per dwell minus one
0x07     THRESHOLD        R/W     shadow   0xFFFF    detection threshold
0x08     OVERLAY0_LO      R/W     shadow   0x0000    overlay 0, chips 15 to 0 (chip ``j`` is bit ``j``,
                                                     and 1 negates it)
0x09     OVERLAY0_HI      R/W     shadow   0x0000    [3:0] overlay 0, chips 19 to 16
0x0A     OVERLAY1_LO      R/W     shadow   0x0000    overlay 1, chips 15 to 0
0x0B     OVERLAY1_HI      R/W     shadow   0x0000    [3:0] overlay 1, chips 19 to 16
0x0C     REC_ADDR         R/W     SPI      0x0000    [8:0] cell for record read-back
0x10     BIST_CTRL        W       command  none      [0] start, [1] clear done and ``irq``
0x11     BIST_STATUS      R       core     0x0000    [0] busy, [1] done, [2] fail (any macro)
0x12     BIST_FAIL        R       core     0x0000    [11:0] fail flag of each macro
0x14     STATUS           R       core     0xFF00    [0] APPLY pending, [1] spi_busy_error,
                                                     [15:8] restart pending of groups 7 to 0
0x15     REC_STATE        R       core     none      record of cell REC_ADDR: [15:11] best phase,
                                                     [10:5] windows, [4:0] slot
0x16     REC_METRIC       R       core     0x0000    metric of the last REC_STATE read
0x18     CNT_SHORT        R       core     0x0000    short frames
0x19     CNT_LONG         R       core     0x0000    long frames
0x1A     CNT_OVERFLOW     R       core     0x0000    FIFO and frame-start queue overflows
0x1B     CNT_DROPPED      R       core     0x0000    queue resets that dropped or cut a result or
                                                     dropped a closing cell, each counted once (a
                                                     closing subsum still in the FIFO is not
                                                     counted)
0x1C     CNT_CLEAR        W       command  none      clear the four counters and spi_busy_error (data
                                                     ignored)
=======  ===============  ======  =======  ========  ===================================================

Bits not named in the table read as 0. STATUS reads 0xFF00 after ``rst_n``,
because every queue reset sets all eight restart-pending bits, and they stay set
until a complete frame has restarted the cells (specification, section 3.6). The
four
counters saturate at 0xFFFF and are cleared only by ``rst_n`` and CNT_CLEAR. A shadow register reads back the
value last written, not the active configuration.

The bits of BIST_FAIL are assigned to the macros as below.

=========  ==============================
Bits       Macro
=========  ==============================
0          ``u_fifo``
1 to 5     ``u_hist0`` to ``u_hist4``
6          ``u_rec``
7 to 11    ``u_acc0`` to ``u_acc4``
=========  ==============================

The active configuration has the same reset values as the shadow registers. A
core reset returns it to those values while the shadow registers keep theirs.
The THRESHOLD reset value cannot be reached by a metric (at most 61,440), and no
result is therefore marked as a detection until THRESHOLD is written and
applied.

REC_STATE reads the record macro at the moment of the request and also loads
REC_METRIC, so the two registers read in that order describe one record. A
record that no restart has written since power-up reads as whatever the macro
holds.

``irq`` is high from the end of a BIST run until BIST_CTRL.clear, the next
BIST_CTRL.start, a core reset or ``rst_n``. It has no other source.

6 Requests that meet
====================

6.1 Record reads against the pipeline
-------------------------------------

A REC_STATE read and the cell pipeline share the single port of the record
macro. The SPI read takes the first cycle with no reserved write and no cell
start, and it delays at most one start, so it is answered well before edge 16 at
any allowed ``spi_sclk``. A closing cell writes its record at a fixed cycle
after its start. A read of that cell between its start and that write returns
the record from before the close, and a read after it returns the new record.
Which of the two a host sees while the cell is in flight is free, but a read
never returns a mix of the two.

While the cell pipeline is in reset (a core or link reset, or BIST running),
REC_STATE is not answered and reads as 0. REC_METRIC keeps its value through a
link reset and BIST, and a core reset clears it to 0.

6.2 APPLY and RESTART against cells in flight
---------------------------------------------

APPLY copies the shadow registers into a staged set when it executes and sets
STATUS bit 0. At the next frame start the sequencer waits until no closing cell
is in flight, then makes the staged set active and clears the bit. Cells in
flight finish with the configuration they started with, and cells started after
that frame start use the new one. A shadow write after an APPLY is not taken
until the next APPLY, and a second APPLY before the frame start replaces the
staged set.

RESTART adds its mask to the restart-pending bits (STATUS bits 15:8). The groups
restart at the next frame start, and the bits are cleared when that frame has
completed with all 512 cells (specification, section 3.6). A restart does not
affect a cell already in flight.

APPLY alone does not restart any cell. If a group changes mode, overlay or dwell
without a RESTART, its current dwell mixes the two configurations. If DWELL is
lowered below the window count of a cell, that dwell ends only when the 6-bit
count wraps after 64 windows. A group whose mode, overlay or dwell changes
should therefore be restarted with the same APPLY. A THRESHOLD change needs no
restart.

A command sent while the link is idle between frames takes effect at the next
frame start. A command that executes while a frame start is being taken (between
the FIFO read of the cell-0 subsum and the end of the drain) may take effect at
that frame start or at the next one, and the order is free.

6.3 Resets against traffic
--------------------------

What each reset clears and drops, and the first access allowed after it, are
given in the specification, section 6. The outcome at the ports is given below.

=====================  ==========================  ===========================  ===========================
Reset                  Link input                  Result output                SPI
=====================  ==========================  ===========================  ===========================
``rst_n`` low          ignored                     ``res_valid`` and ``res_d``  ignored, ``spi_miso`` 0
                                                   0
CTRL.core_reset set    ignored, then waits for a   queued results dropped, a    SPI registers work, core
                       frame start                 started result finishes      registers read 0, commands
                                                                                are ignored without a busy
                                                                                error
CTRL.link_reset set    ignored, then waits for a   ``res_valid`` and ``res_d``  works, REC_STATE reads 0
                       frame start                 0 at once, even after one
                                                   beat
``spi_cs_n`` high      no effect                   no effect                    transaction in progress is
                                                                                ended, a write before edge
                                                                                24 is not made
=====================  ==========================  ===========================  ===========================

A core-register read that was requested before ``spi_cs_n`` rose is still
answered in the core, and a REC_STATE read still loads REC_METRIC. The counters
keep counting through core and link resets.

6.4 Commands in a row
---------------------

The core acknowledges a command once it has executed it (section 4.2), and a
read once its data is ready. With ``clk`` at 117.5 MHz the acknowledgement of a
command reaches the SPI side about 120 ns after edge 24.
With the ``spi_cs_n`` timing of section 4.1 at 20 MHz, the 8th rising edge of
the next transaction comes at least 450 ns after that edge, so the
acknowledgement has passed the synchronizer before the next request. Reads and
commands may therefore follow each other in consecutive transactions with no
wait. A busy error shows that the host ran ``spi_sclk`` above 20 MHz or that
``clk`` was stopped or slowed.

Two writes to SPI-domain registers, and a shadow write followed by APPLY, cannot
meet, because each write is made at edge 24 of its transaction.

6.5 BIST against traffic
------------------------

A BIST run can be started at any time. While it runs the queue reset is held, so
the link input is ignored, queued results and closing cells in flight are
dropped (counted once in CNT_DROPPED), and a result whose first beat has left is
finished. REC_STATE reads as 0. The configuration is kept. When BIST ends the
link waits for a frame start, and all cells restart in the first complete frame.

BIST_CTRL.start is ignored while BIST_STATUS.busy is set. A start clears done and
``irq``, with or without clear. A run clears the fail bits when it starts, and
they hold their values after it ends until the next run or a core reset. A core
reset during a run ends it without setting done or ``irq``. A link reset has no
effect on BIST, and BIST does not need ``lnk_clk``.

6.6 Other cases
---------------

A counter event in the ``clk`` cycle in which CNT_CLEAR executes may be counted
or lost, and the order is free. An APPLY or RESTART written while BIST runs is
held and taken at the first frame start after BIST. A RESTART while the same
groups are already pending has no further effect. The result queue cannot
overflow, because each cell start holds a credit for its entry.

7 Test mode
===========

With ``test_mode`` high, chain ``i`` of the scan chains enters at ``lnk_d[i]``
and leaves at ``res_d[i]``, ``res_valid`` is 0, and ``clk`` clocks all scan
flops and appears on ``res_clk``. ``scan_en`` high selects shift. ``test_mode``
and ``scan_en`` must be low in functional use, and ``test_mode`` must not change
while ``rst_n`` is high.
