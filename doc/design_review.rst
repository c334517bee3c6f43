========================
Jabiru-SCS Design Review
========================

1 Method
========

The plan of Jabiru-SCS was reviewed against the statement of work before any
design work. The design review of the plan worked concrete cases through it by
reading and arithmetic: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design itself. It recomputed the budgets of the plan and kept
only faults that it could show with a failing case. The plan was then fixed,
and no requirement was eased.

The specification settled from the plan was reviewed again in the same way
before the RTL, and five further cases were found. Both reviews were made by
reading only, and no tool was run for them.

In the tables, the last column names the bench run, assertion or flow run that
covers each case. A bench run is named by its ``test=`` argument, and an
assertion marked "every run" is checked in all bench runs. Entries naming
``eco_first`` are covered by the sign-off run of the first full pass and the
own checks of ``make signoff`` on that database. The results of the runs are
recorded in runs/.

2 Design review of the plan
===========================

The findings of the design review of the plan are listed below.

+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity   | Fix                                      | Covered by                     |
+======+==============================================+============+==========================================+================================+
| 1    | A link reset during an aligned close at      | high       | The FIFO address of each cell-0 word     | ``test=link_errors``,          |
|      | H = 6 flushes 340 queued subsums while the   |            | passes through a two-entry frame-start   | ``test=resets``                |
|      | cell index of the core stays at 172. Cell 0  |            | queue and sets the cell index to 0. The  |                                |
|      | of each later frame is then stored as cell   |            | index is reset with the core side of the |                                |
|      | 172. A 511-subsum frame or a core reset      |            | FIFO, and after a FIFO reset the link    |                                |
|      | alone shifts the cells in the same way.      |            | writes nothing until ``lnk_frame``.      |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 2    | With a synchronizer on ``spi_sclk``,         | high       | No synchronizer on ``spi_sclk``. The     | ``test=spi``, ``test=resets``  |
|      | ``rst_n`` rising while that clock is idle    |            | shifter is reset while ``rst_n`` is low  |                                |
|      | keeps the shifter in reset through the first |            | or ``spi_cs_n`` is high, and the shadow  |                                |
|      | two edges of the first transaction, and the  |            | registers by ``rst_n``. The wait after   |                                |
|      | command is decoded two bits short.           |            | ``rst_n`` is specified.                  |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 3    | In an L5 aligned close the result queue is   | high       | Credits and reservations are reset with  | ``test=resets``                |
|      | full and all credits are reserved. A link    |            | the core side of the result queue.       |                                |
|      | reset empties the queue without returning    |            | Results in flight are dropped and        |                                |
|      | the credits. The sequencer then stalls for   |            | counted.                                 |                                |
|      | good and the FIFO overflows in each frame.   |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 4    | March BIST on all twelve macros at once      | high       | BIST runs in four groups of three        | eco_first: BIST power run      |
|      | draws about 95 mW of SRAM power against 28   |            | macros, about 26 mW.                     | (make signoff)                 |
|      | to 30 mW in the aligned close. A grid signed |            |                                          |                                |
|      | off at the aligned close would drop about    |            |                                          |                                |
|      | 2.7% during BIST.                            |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 5    | A checkerboard background leaves record      | medium     | Leaving BIST resets the FIFO and         | ``test=bist``                  |
|      | words of 0x5555_5555. After BIST a cell then |            | restarts all cells, as a core reset      |                                |
|      | starts at slot 21 with a window count of 42, |            | does.                                    |                                |
|      | closes on stale history, adds to stale sums  |            |                                          |                                |
|      | and can raise a false detection.             |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 6    | The locked limits named no corner for power  | high,      | Power and drop are taken at the slow     | eco_first: power, drop and     |
|      | and drop, which left drop to be judged at    | partly     | corner, and the port budgets hold in     | port budgets in func and bist  |
|      | the typical corner, and the link and result  | accepted   | func and bist. The cell ceiling stays at |                                |
|      | budgets held in func only although bist      |            | twice the estimate, because all counts   |                                |
|      | clocks the same ports. A cell ceiling of     |            | are estimates and synthesis settings     |                                |
|      | 30,000 was also asked for.                   |            | alone move it by about half. H sets the  |                                |
|      |                                              |            | size at the first synthesis.             |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 7    | A core sized from 0.5 mm² of synthesized     | medium     | The outline is fixed at RTL freeze from  | utilization script in CI       |
|      | cells at 53% grows to 56.5 to 57% once scan, |            | the cell area of the first routed pass.  |                                |
|      | the clock tree, repair and hold buffers at   |            |                                          |                                |
|      | about 1,400 macro inputs are added.          |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 8    | Bit 0 of ``u_hist0`` is captured 774 um from | medium     | A transport register where each channel  | placed slow-corner timing,     |
|      | the spine, and its channel is 483 um from    |            | meets the spine, counted in the 20-cycle | runs/, and latency assertion   |
|      | the combiner along the spine. About 0.8 ns   |            | latency.                                 | (every run)                    |
|      | of wire would fall into the first adder      |            |                                          |                                |
|      | stage.                                       |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 9    | At H = 8 in L1 cells start 5 cycles apart,   | medium     | Each accumulator macro is read and       | macro-port assertion (every    |
|      | and each reads all five accumulator macros   |            | written with its own pass. Writes take   | run), ``test=aligned_close``,  |
|      | at once, while the writes of its passes      |            | priority, and a read that meets a write  | ``test=aligned_close_l5``      |
|      | cover all remainders modulo 5. One macro     |            | waits one cycle.                         |                                |
|      | therefore meets the next read. A bubble      |            |                                          |                                |
|      | would cost about 4 us of margin.             |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 10   | sg13g2_IOPadOut16mA allows 2.1 pF and 2.5 ns | medium     | The outside pins of the result pads are  | eco_first: electrical check of |
|      | of transition at the slow corner, while the  |            | listed as a board load with that reason  | the result pads                |
|      | 10 pF board load gives about 3.75 ns. The    |            | and held to the range of the pad tables. |                                |
|      | electrical check fails on all result pins.   |            | The load is not relaxed.                 |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 11   | The data and mask inputs of the 512x64       | medium     | The clock pins of the macros are taken   | eco_first: macro input hold at |
|      | macros need up to about 1 ns of hold at the  |            | from the tree about 0.5 ns ahead of      | slow and fast, final-report    |
|      | slow corner, while a register beside the     |            | their registers, and the functional mask |                                |
|      | pins gives about 0.4 ns. About 1,400 pins    |            | is tied high where whole words are       |                                |
|      | would each need a delay cell.                |            | written.                                 |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+

3 Review of the specification
=============================

The cases of the second review are listed below.

+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity   | Fix                                      | Covered by                     |
+======+==============================================+============+==========================================+================================+
| 12   | The frame-start entry and the FIFO write     | high       | The entry is published one ``lnk_clk``   | ``test=link_errors`` with      |
|      | pointer cross through separate               |            | cycle before the write pointer that      | short frames. The order holds  |
|      | synchronizers. With a 511-subsum frame the   |            | covers its word.                         | by construction, because RTL   |
|      | cell-0 word of the next frame can be read    |            |                                          | simulation cannot vary the     |
|      | before its entry is seen, and it is stored   |            |                                          | delay of a synchronizer.       |
|      | as cell 511.                                 |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 13   | After a short frame or a link reset, the     | high       | A restart stays pending for each group   | ``test=link_errors``,          |
|      | cells that missed a subsum would close one   |            | until one whole frame has restarted all  | ``test=resets``                |
|      | window late with a wrong phase. After        |            | its cells.                               |                                |
|      | power-up no cell would ever restart.         |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 14   | The power workload measured a first window,  | medium     | A two-window dwell over 40 frames. The   | ``test=aligned_close``         |
|      | whose close reads no accumulators, and the   |            | power window is the second close, at     |                                |
|      | peak current was understated.                |            | frame 39.                                |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 15   | In mixed traffic the single-port record      | high       | A start at ``t`` is made only if no      | macro-port assertion (every    |
|      | macro has no free cycle for the late write   |            | write is reserved at ``t`` or ``t + 3``, | run), ``test=staggered``       |
|      | of a closing cell, because starts and the    |            | and a closing cell reserves its write    |                                |
|      | writes of non-closing cells fill all cycles. |            | cycle.                                   |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 16   | A core reset alone can reset the result      | medium     | The output stage is reset only by the    | ``test=resets``                |
|      | output stage after the first beat of a       |            | link reset, ``res_valid`` stays low for  |                                |
|      | result, and the receiver pairs the lone low  |            | a cycle after each queue reset, and the  |                                |
|      | byte with the next result.                   |            | receiver restarts its beat count on a    |                                |
|      |                                              |            | low cycle.                               |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+

4 Changes after the reviews
===========================

The change below was made to the plan after the first global route, and is
listed with the same columns.

+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity   | Fix                                      | Covered by                     |
+======+==============================================+============+==========================================+================================+
| 17   | With channels of about 100 um, global        | high       | The channels are 220 um high. The two    | run records "First global      |
|      | routing never converged at the mouths of the |            | lower macro pairs move south into the    | routes and the channel height" |
|      | two accumulator channels (overflow 1,576     |            | band below the columns, which stood      | and "Scan chains stitched by   |
|      | after 20 iterations), where every wire       |            | nearly empty. The outline is unchanged.  | place"; floorplan check in CI  |
|      | between a channel and the spine runs east to |            |                                          |                                |
|      | west.                                        |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+

5 Closure of the first full pass
================================

The first full pass (runs ``route_first`` and ``eco_first``) was reviewed
against its sign-off report. The cases below were found, and are listed with
the same columns.

+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity   | Fix                                      | Covered by                     |
+======+==============================================+============+==========================================+================================+
| 18   | The flow's extraction read -0.20 ns where    | high       | The flow's estimates use per-layer       | run records "Timing            |
|      | sign-off read -0.83 ns on the same path, so  |            | values fitted to the kit's extraction,   | correlation between flow and   |
|      | every repair of the flow stopped short.      |            | with the capacitance scaled 1.12 at slow | sign-off" and "First run at    |
|      |                                              |            | and 0.88 at fast and 20 ohm vias, and    | the frozen outline"            |
|      |                                              |            | the ECO reads a SPEF per corner scaled   |                                |
|      |                                              |            | as sign-off scales it.                   |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 19   | The core clock tree was 12 buffers deep and  | high       | Delay cells go ahead of each clock gate  | ``route_frozen`` and           |
|      | the ungated registers arrived 0.5 to 1.1 ns  |            | whose registers arrive early. A rebuilt  | ``eco_frozen``; run record     |
|      | after the 40 gated branches, which took      |            | structure with gate clones, gate buffers | "Clock structure at the tree   |
|      | about 1,800 hold buffers.                    |            | and subtree balance is written and       | stage"                         |
|      |                                              |            | measured at the tree stage only.         |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 20   | The SRAM clock taps aimed at every register  | medium     | The taps are aimed after the gated       | ``make final-report`` on       |
|      | within 250 um, so three accumulator macros   |            | branches are balanced. Aiming from each  | ``eco_frozen``                 |
|      | led their data registers by up to 1.04 ns.   |            | macro's own read, write and hold paths   |                                |
|      |                                              |            | is written and measured at the tree      |                                |
|      |                                              |            | stage only.                              |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 21   | Setup missed by 0.557 ns at 13 endpoints     | high       | Repairs see the real slack (finding 18), | ``eco_frozen``                 |
|      | into the combiner's first stage and the      |            | and an ECO buffer sized on a net without |                                |
|      | sequencer.                                   |            | parasitics no longer stays in the path   |                                |
|      |                                              |            | (finding 22).                            |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 22   | The ECO sized its buffers on nets without    | high       | The ECO runs in two rounds, each on a    | ``eco_frozen``                 |
|      | parasitics, which left 135 slew, 44          |            | fresh extraction of the routed database, |                                |
|      | capacitance and 3 fanout misses.             |            | so that the second round sizes the first |                                |
|      |                                              |            | round's cells on their own wires.        |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 23   | Synthesis removed constant bits of the       | medium     | The RTL registers only the bits that     | ``rtl`` check on the placed    |
|      | combiner's first stage and merged equal      |            | vary and takes the record phase from the | and final netlists             |
|      | registers, so 274 registers differed from    |            | result word.                             |                                |
|      | the RTL.                                     |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 24   | The falling-edge link capture registers sat  | medium     | A local tree from ``lnk_clk`` for the    | run record "Clock structure at |
|      | 0.658 ns from the mean of the link port      |            | link capture registers, built with       | the tree stage"                |
|      | registers.                                   |            | ``test_mode`` at 0, is written and       |                                |
|      |                                              |            | measured at the tree stage only.         |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 25   | A clock gate drove a branch of 21 registers  | medium     | Every clock gate drives a buffer beside  | run record "Clock structure at |
|      | unbuffered, with 349 ps of clock slew at the |            | it in the rebuilt structure, written and | the tree stage"                |
|      | typical corner.                              |            | measured at the tree stage only.         |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 26   | The shift constraints launched the tester    | high       | The tester drives the inputs 5 to 10 ns  | ``eco_frozen``, shift mode     |
|      | inputs at the rising edge of ``clk`` with no |            | after the rising edge, in the SDC, the   |                                |
|      | hold, and the rising-edge link flops missed  |            | port budgets of the shift mode and the   |                                |
|      | hold by 1.083 ns.                            |            | interface.                               |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 27   | ``res_valid`` missed output hold by 12 ps at | low        | A last ECO session loads the fast corner | ``eco_frozen``, fast corner    |
|      | the fast corner, because the two-corner      |            | alone, where ``res_clk`` takes its fast  |                                |
|      | repair left the result port out.             |            | latency, and puts a buffer ahead of each |                                |
|      |                                              |            | result pad that needs one.               |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 28   | Metal2 density was 30.1% against 35%, with   | medium     | Denser Metal1 and Metal2 fill with       | ``eco_frozen``, ``drc``        |
|      | M1Fil.h and M2Fil.h markers.                 |            | shorter bars and less space to the       |                                |
|      |                                              |            | cells.                                   |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 29   | The bench offered the first frame after a    | medium     | Five bench runs sweep the first access   | ``test=reset_link``,           |
|      | reset only at the fourth ``lnk_clk`` edge.   |            | over the edges around each release and   | ``reset_core``,                |
|      |                                              |            | check that it is refused before and      | ``reset_power``,               |
|      |                                              |            | taken after.                             | ``reset_spi``, ``reset_bist``  |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 30   | The routing check counts the 30 signal ports | low        | Kept as a limitation of the command;     | ``make signoff``               |
|      | on the bond pads (TopMetal2) as nets above   |            | ``scripts/top_layer_check.py`` holds the |                                |
|      | Metal5.                                      |            | router's wires to Metal1 to Metal5.      |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+

6 Closure at the frozen outline
===============================

The run at the frozen outline (``route_frozen`` and ``eco_frozen``) was
reviewed against its sign-off report in the same way. The cases below were
found.

+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity   | Fix                                      | Covered by                     |
+======+==============================================+============+==========================================+================================+
| 31   | The ECO sized its new buffers on nets with   | high       | Each ECO round makes placement estimates | ``eco_closure``, electrical    |
|      | no parasitics (EST-0027). Fanout buffers of  |            | before it reads the extracted SPEF, so   |                                |
|      | the history mask nets drove 1 mm of wire     |            | every net that the repair adds is sized  |                                |
|      | from a ``sg13g2_buf_1``, 2.27 ns of slew.    |            | on its Steiner tree.                     |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 32   | Long two-pin nets into SRAM inputs stayed    | medium     | Every repair keeps 20% slew and          | ``eco_closure``, electrical    |
|      | just above the macros' 0.595 ns slew limit,  |            | capacitance margin, and the ECO buffers  |                                |
|      | which ``repair_design`` left alone.          |            | each SRAM input still above 90% of its   |                                |
|      |                                              |            | limit beside its pin.                    |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 33   | The ECO repaired hold in the ``func`` mode,  | high       | The ECO times the flow's own mode, with  | ``eco_closure``, shift mode;   |
|      | where ``scan_en`` is held at 0, and two scan |            | ``test_mode`` and ``scan_en`` free.      | ``make scan-sim``              |
|      | inputs kept a shift hold miss of 65 ps at    |            |                                          |                                |
|      | the fast corner.                             |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 34   | The planned SRAM clock lead of about 0.5 ns  | low        | The final report lists each clock pin's  | ``make final-report``          |
|      | and the taps aimed from each macro's paths   |            | lead and its read, write and hold        |                                |
|      | disagree. The aim keeps the lead near 1 ns,  |            | slacks, and fails on a tap behind its    |                                |
|      | which the macros' input hold asks for.       |            | registers or a negative slack.           |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+

7 Closure with the rebuilt clock structure
==========================================

The run with the rebuilt clock structure (``route_closure`` and
``eco_closure``) was reviewed against its sign-off report in the same way.
The cases below were found.

+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity   | Fix                                      | Covered by                     |
+======+==============================================+============+==========================================+================================+
| 35   | The link clock mux, a ``sg13g2_mux2_1``,     | medium     | The ECO puts a 16x buffer beside each    | ``eco_release``, clocks        |
|      | drove four clock roots over 850 um of wire:  |            | clock mux output that has more than one  |                                |
|      | 0.85 ns of slew at the slow corner. In       |            | load, and the buffer takes all of them.  |                                |
|      | ``shift`` the link registers arrived 1.26 ns |            |                                          |                                |
|      | after the mean of the port registers.        |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 36   | The ECO's port session timed the nets of its | low        | The session makes placement estimates    | ``eco_release``, slack         |
|      | new pad buffers with no parasitics, and      |            | before it reads the extracted SPEF.      |                                |
|      | ``res_valid`` missed output hold by 1.7 ps   |            |                                          |                                |
|      | at the fast corner.                          |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 37   | A history read-data register drove 318.3 fF  | low        | Each ECO round puts a buffer beside a    | ``eco_release``, electrical    |
|      | against 300 fF, which ``repair_design`` left |            | register output still over its limit,    |                                |
|      | because no larger scan flop fits.            |            | and the buffer takes all of its loads.   |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+

8 Release 1.0 rebuilt from an empty folder
==========================================

Release 1.0, built from its own checkout with an empty build folder (run
``rebuild_1_0``), failed sign-off, and the release run of 3e478a9 (run
``rebuild_c``) built another layout than ``rebuild_a``. The cases below were
found; each row names the run that shows the fix.

+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity   | Fix                                      | Covered by                     |
+======+==============================================+============+==========================================+================================+
| 38   | A stage key held the content of the inputs   | high       | Each key holds the thread count, the     | ``scripts/key_check.sh`` in    |
|      | but not the thread count, the tools or the   |            | flow's pinned environment (``env -i``),  | ``make ci``; runs              |
|      | environment, so ``make`` kept results made   |            | the flow targets and the tools, flow     | ``rebuild_a`` and              |
|      | with another core count, and release 1.0's   |            | scripts and kit files                    | ``rebuild_b``, equal stage by  |
|      | committed views did not match a build from   |            | (``scripts/flow_key.sh``).               | stage                          |
|      | its sources.                                 |            |                                          |                                |
|      |                                              |            |                                          | release run                    |
|      |                                              |            |                                          | ``release_1_0_1``              |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 39   | The global-route database numbered the pin   | low        | ``pin_access`` runs on one thread        | ``rebuild_b``, global route    |
|      | access points in the order of the router's   |            | (``flow/tcl/groute_setup.tcl``).         | run twice                      |
|      | threads, so two builds wrote different       |            |                                          |                                |
|      | bytes for the same layout.                   |            |                                          |                                |
|      |                                              |            |                                          | not in full: ``rebuild_d`` and |
|      |                                              |            |                                          | ``rebuild_e`` still differ in  |
|      |                                              |            |                                          | 692 bytes (README, weak        |
|      |                                              |            |                                          | points)                        |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 40   | The ECO's detailed route stopped with        | high       | Every net of a macro that a changed net  | ``rebuild_a``, ECO rounds      |
|      | DRT-1231 on an off-grid pin of ``u_hist1``   |            | reaches is routed again with it.         |                                |
|      | that no changed net used.                    |            |                                          |                                |
|      |                                              |            |                                          | release run                    |
|      |                                              |            |                                          | ``release_1_0_1``              |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 41   | The port session timed the net that it       | high       | A second pass times each result port on  | ``rebuild_a``, sign-off        |
|      | splits ahead of a result pad on placement    |            | the extracted layout, as sign-off does,  | ``--only timing``              |
|      | estimates (0.060 pF against 0.021 pF         |            | and steps the cell ahead of the pad up a |                                |
|      | routed): it read +0.058 ns of hold at        |            | ladder of delay cells until +20 ps.      |                                |
|      | ``res_d[3]`` where sign-off read -0.008 ns.  |            |                                          |                                |
|      |                                              |            |                                          | release run                    |
|      |                                              |            |                                          | ``release_1_0_1``              |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 42   | The link capture tree took its registers in  | high       | Registers and old nets in the order of   | ``scripts/cts_repeat.sh`` on   |
|      | the order of the session's handles, so the   |            | their names (``clock_finish.tcl``).      | ec2d397; run ``rebuild_d``     |
|      | clock tree database changed with the         |            |                                          |                                |
|      | checkout's path, and the release run of      |            |                                          |                                |
|      | 3e478a9 routed another layout.               |            |                                          |                                |
|      |                                              |            |                                          | release run                    |
|      |                                              |            |                                          | ``release_1_0_1``              |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+

9 Release 1.1 power recovery
============================

The power recovery of release 1.1 (record "Power recovery" in runs/) met
the cases below on the way; each row names the run that shows the fix.
One item is not fixed by any row: the final report's outline proposal no
longer fits (README, open items).

+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity   | Fix                                      | Covered by                     |
+======+==============================================+============+==========================================+================================+
| 43   | The tree builder put ``sg13g2_buf_16`` at    | high       | ``flow/tcl/clock_resize.tcl`` sizes      | tree-stage variants ``exp1``   |
|      | every level of the register tree, leaves     |            | every buffer of the register tree to its | and ``exp2``; runs             |
|      | included: 940 tree buffers of 16x, 12.25 mW  |            | loads, by depth and then by name, before | ``recovery_a``, ``recovery_b`` |
|      | of the 14.28 mW of clock power in release    |            | the balance pass and before the SRAM     |                                |
|      | 1.0.1, a leaf of 36 fF with the same cell as |            | taps are aimed; fanout limit and order   | release run ``release_1_1c``   |
|      | a node of 232 fF.                            |            | kept.                                    |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 44   | The tree builder added 227 dummy loads (0.44 | low        | The tree is built without dummy loads    | tree-stage variant ``exp2``;   |
|      | mW) to balance branches that the balance     |            | (``CTS_ARGS`` ``-dont_use_dummy_load``). | run ``recovery_b``             |
|      | pass balances again.                         |            |                                          |                                |
|      |                                              |            |                                          | release run ``release_1_1c``   |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 45   | On the routed wires of the smaller tree some | high       | The ECO steps clock buffers one size up  | runs ``recovery_a`` and        |
|      | clock nets exceeded the tree's slew aim, and |            | where their routed load sees more than   | ``recovery_b``, ECO rounds     |
|      | the resize that mends them left the SPEF     |            | the slew aim, and reads the parasitics   |                                |
|      | parasitics inconsistent: the next            |            | again after a resize or a split of a     | release run ``release_1_1c``   |
|      | ``insert_buffer`` stopped with EST-0104.     |            | clock net.                               |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 46   | The resizer's power recovery does not keep   | high       | Setup repair runs at once after the      | run ``recovery_b``, round 1    |
|      | the setup margin that it is given: in        |            | power recovery, aimed at 0.22 ns.        | back to +0.239 ns              |
|      | ``recovery_a`` it took the first round's     |            |                                          |                                |
|      | worst setup slack from +0.426 to -0.056 ns.  |            |                                          | release run ``release_1_1c``   |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 47   | The ECO's hold repair had no setup margin: a | high       | Hold repair keeps setup at 0.22 ns       | run ``recovery_b``             |
|      | 0.65 ns delay cell behind a ``sum`` register |            | (``-setup_margin``).                     |                                |
|      | of ``u_acc4`` left +0.149 ns of setup at     |            |                                          | release run ``release_1_1c``   |
|      | sign-off in ``recovery_a``, below the        |            |                                          |                                |
|      | release's floor of +0.200 ns.                |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 48   | The ECO aimed hold at 0.08 ns, a margin that | low        | Its aim is 20 ps plus the largest offset | ``make hold-correlation``;     |
|      | no measurement gave.                         |            | of an endpoint group between the last    | release run ``release_1_1c``   |
|      |                                              |            | round's reading and sign-off's, 0.05 ns  |                                |
|      |                                              |            | (record "Power recovery", section 2).    |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 49   | A GDS step made KLayout write Python         | low        | ``scripts/flow_key.sh`` leaves           | ``scripts/key_check.sh`` in    |
|      | byte-code caches into the kit; the stage     |            | ``__pycache__`` folders and ``.pyc``     | ``make ci``                    |
|      | keys hashed them, and the next ``make`` ran  |            | files out of the keys.                   |                                |
|      | the whole flow again.                        |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 50   | With the smaller clock tree, one 800 um      | high       | ``scripts/gds_finish.py`` puts 2 um      | run ``recovery_b``, GDS stage  |
|      | window over the spine held 24.935% of Metal3 |            | squares of Metal3 filler wherever the    |                                |
|      | and its filler against the 25% of MFil.h,    |            | layer is free over cells that hold none  | release run ``release_1_1c``   |
|      | and the GDS stage failed the kit's density   |            | of it (25.04% in that window).           |                                |
|      | deck.                                        |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 51   | The resizer's power recovery swapped a       | low        | The trace follows the kit's delay gates  | ``make probe-scan-enable`` on  |
|      | repair buffer of the ``scan_en`` tree for a  |            | too; ``make probe-scan-enable`` shows it | ``recovery_b``                 |
|      | delay gate, and the final report's trace,    |            | failing on an inverted test pin.         |                                |
|      | which followed ``sg13g2_buf_*`` only,        |            |                                          | release run ``release_1_1c``   |
|      | reported 31 clock gates as not taking        |            |                                          |                                |
|      | ``scan_en``.                                 |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 52   | The release run of a3c2c22 built the final   | high       | ``scripts/liberty_order.py`` sorts each  | the Liberty ordering's tests   |
|      | database of ``recovery_b`` byte for byte,    |            | pin's timing groups after the model is   | in ``make ci``; release runs   |
|      | but ``write_timing_model`` wrote some pins'  |            | written; the ordered views are           | ``rerun_1_1`` (083e3db) and    |
|      | timing groups in another order, and          |            | committed.                               | ``release_1_1c``, ``rebuilt``  |
|      | ``rebuilt`` failed on 102 entries a Liberty  |            |                                          | passed                         |
|      | view with the same values.                   |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 53   | After two attempts the cells that fix hold   | high       | The balance pass takes a 1x buffer as    | run ``recovery_c``, ``make     |
|      | cost 0.651 mW against 0.572 mW in release    |            | its short delay step, nearly as fast at  | power-split``: 0.483 mW        |
|      | 1.0.1: 239 of the balance pass's 257 delay   |            | these loads for 58% of the internal      |                                |
|      | cells were 2x buffers (0.477 mW), which      |            | energy (285718d): 213 delay cells,       | release run ``release_1_1c``   |
|      | switch every cycle.                          |            | 0.346 mW.                                |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+


10 Release 1.2 spare cells
==========================

The plan of release 1.2 was read for faults before work began, and the
cases below were fixed in it; each row names the run or record that shows
the fix.

+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity   | Fix                                      | Covered by                     |
+======+==============================================+============+==========================================+================================+
| 54   | dont_touch on every spare cell before the    | high       | The spare gates and ties are protected   | tree-stage log of ``spare_a``  |
|      | tree stage stops the tree builder at the     |            | when they are created, the spare flops   | (152 spare flops protected);   |
|      | spare flops (ODB-0370), and the first build  |            | only at the end of clock_finish.tcl,     | ``make spare-check`` of        |
|      | ends at the tree stage.                      |            | after the tree scripts.                  | release run ``release_1_2b``   |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 55   | Spares added in the hook that stitches the   | high       | The groups are created at the end of the | ``make spare-check`` and the   |
|      | chains, ahead of the stitch, let the         |            | hook, after the stitch; the spare check  | scan shift simulation of       |
|      | stitcher take spare flops: their scan inputs |            | fails a spare pin on a scan net and      | ``release_1_2b``; ``make scan- |
|      | sit on chain nets and the eight chains       |            | prints the chain lengths.                | sim`` on the placed            |
|      | change length.                               |            |                                          | ``spare_a``                    |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 56   | The total power goal binds before the clock  | high       | The spare flops' clock pins are tied     | tree-stage clock report of     |
|      | power goal: 1.45 mW is left against 2.19 mW, |            | low, not joined to the tree              | ``spare_a``; ``power_mw`` of   |
|      | and a clock power of 8.3 mW would put the    |            | (specification, section 14.3).           | ``release_1_2b``               |
|      | total at 58.04 mW.                           |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 57   | The extra-rule DRC on a candidate's GDS      | medium     | The extra rule parts ran on the GDS of   | run ``extra_drc_1_1c`` on      |
|      | counts only if that GDS is the release's,    |            | the release run's own build folder       | ``release_1_1c``'s GDS         |
|      | and builds on different machines were        |            | (``signoff/scs_chip_extra_drc.toml``).   |                                |
|      | thought to part at the tree stage.           |            |                                          |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 58   | A before-and-after against ``release_1_1c``  | medium     | 764ea7e was rebuilt to global route on   | reference run ``ref_764``      |
|      | mixes the spares' effect with the machine's. |            | the machine of the spare builds, and its | (record "Spare cells", section |
|      |                                              |            | stage checksums were compared.           | 4)                             |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 59   | Spares made after the hook that connects     | high       | Supplies are connected before the cells  | CI on 4e4a546; ``make probe-   |
|      | supplies, and protected at once, are refused |            | are protected. The guard sets aside only | place-guard``; grid and LVS of |
|      | their supply connection (ODB-0369), and the  |            | pins that the flop's own group's tie     | ``release_1_2b``               |
|      | placement guard could list their tied flop   |            | cells hold, and prints their number (0   |                                |
|      | pins as unconstrained endpoints.             |            | on this design).                         |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 60   | The spares' area silently clears the final   | high       | The final report gives the spare area on | final report of                |
|      | report's outline miss: 4,619 um2 more cell   |            | a line of its own and leaves it out of   | ``release_1_2b``               |
|      | area moves the proposed band past 180 um,    |            | the proposal (specification, section     |                                |
|      | about 27 groups.                             |            | 9.1).                                    |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 61   | The two clock gates' 275 ps come from delay  | high       | The gates were found on a 16x leaf with  | clock survey of                |
|      | chains that the ECO never resizes, and a     |            | 850 um of wire; clock_resize.tcl splits  | ``release_1_2b`` at the        |
|      | typical-corner check inside the flow's       |            | such branches at the slow-corner aim,    | typical corner                 |
|      | sessions would change every repair.          |            | with gate clock pins among the loads.    |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
| 62   | The final report's outline proposal failed   | low        | The specification states what the final  | final report of                |
|      | on a core that no build uses, and the        |            | report judges after the freeze (section  | ``release_1_2b``               |
|      | outline is frozen.                           |            | 9.1); the proposal stays a listed miss.  |                                |
+------+----------------------------------------------+------------+------------------------------------------+--------------------------------+
