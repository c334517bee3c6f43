========================================
Testbench coverage and surviving mutants
========================================

The chip testbench ``scs_chip_tb`` was measured with
``signoff run signoff/scs_chip.toml --only bench,coverage,mutants -j 4`` at
commit e3ca67f (H = 6). All seven runs passed, and together they took 3.7 s of
wall time in Verilator.

1 Coverage
==========

The runs together reach the coverage given below.

========  ============  =================  =========
Measure   Covered       Share              Bar
========  ============  =================  =========
Lines     844 of 848    99.5%              90%
Branches  341 of 344    99.1%              90%
========  ============  =================  =========

The points not reached are a reset that lands between a REC_STATE request and
its answer (``scs_spi``), one branch of the sequencer's frame-start replay, and
one BIST compare branch of the two-port wrapper.

2 Mutants
=========

Sign-off drew 30 mutants over all modules and 20 more in control logic. The
bench caught 28 of the 30 (bar 26) and 19 of the 20 (bar 14). One mutant of the
first draw was proved equivalent. An earlier bench (commit c78d062) left five
survivors. Mutant 30 was found to be caught by the link-error run once its
frame starts fell at addresses with bit 7 set. Mutant 104 (BIST_FAIL read as a
constant 0) is caught since the spi run reads every core register as the second
of two outstanding requests, which must set the busy error.

Three survivors remain. No behaviour that the specification defines at the pins
can show them, so they stand with the reasons below.

=====  =======================================  ====================================================
No.    Mutant                                   Reason it survives
=====  =======================================  ====================================================
8      first stage of the read-pointer          The link side of the queue stays in reset for two
       synchronizer in the result port never    ``lnk_clk`` edges (at least 20 ns), longer than the
       reset                                    core side's two ``clk`` edges, so the stage has
                                                loaded 0 before the core side leaves reset.
12     link reset synchronizer first stage      The link domain leaves reset one ``lnk_clk`` edge
       stuck at 1                               early. Every port is also held by the queue reset,
                                                which releases on time, and the specification allows
                                                up to four cycles.
92     core-side queue reset synchronizer       The core side of the queues leaves reset one ``clk``
       first stage never reset                  edge early while the FIFO is still empty. The
                                                specification does not pin that boundary to a cycle.
=====  =======================================  ====================================================

A scratch bench with four 3 ns ``rst_n`` pulses at different ``clk`` phases
during a closing frame passed with and without these three mutants, which
agrees with the reasons above. It was not added, because the specification gives
no minimum ``rst_n`` width and the run caught nothing. No test from the pins can
make a macro fail BIST, so a nonzero BIST_FAIL value is never read back.
