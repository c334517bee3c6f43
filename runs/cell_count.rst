===========================================
Cell count at the first synthesis against H
===========================================

The number of hypotheses per pass (``HYPOTHESES``, H) was set from the first
synthesis of the whole chip, so that the design comes nearest its planned size
of about 30,000 cells. Each count below is from ``make synth`` (Yosys with the
ABC area script, hierarchical synthesis, slow-corner Liberty) of the RTL
at commit c1adbde with only H changed in ``scs_pkg``. Buffers (``sg13g2_buf_*``,
``sg13g2_dlygate*``) and tie cells are counted apart, as the sign-off size check
does. Flip-flops are part of the logic count.

The following table gives the counts at each H that was tried.

=====  ===========  ==========  =========  ======  ===============
H      Logic cells  Flip-flops  Buffers    Ties    Logic area um2
=====  ===========  ==========  =========  ======  ===============
6      29,624       3,695       1,633      34      425,684
8      34,668       3,852       5,521      34      491,053
10     39,859       4,020       6,525      34      547,824
=====  ===========  ==========  =========  ======  ===============

H = 6 lies nearest 30,000 (1.3% below it), so ``scs_pkg`` sets H = 6. The
combiner carries the difference: 15,659 cells at H = 6, 20,820 at H = 8.
At H = 6 an L1 cell takes seven passes and an L5 cell four, which keeps the
aligned close inside its 25 us deadline (see the specification, section on the
deadline) and the closing latency at 18 cycles, inside the bound of 20.

The counts per unit at H = 6 are below.

.. code-block:: text

   unit                      logic    flops  buffers     ties    logic um2
   u_acc0                     1170      201       32        2        18325
   u_acc1                     1170      201       32        2        18325
   u_acc2                     1170      201       32        2        18325
   u_acc3                     1170      201       32        2        18325
   u_acc4                     1170      201       32        2        18325
   u_bist                      207       23        3        1         2727
   u_combiner                15659      500     1043        1       176840
   u_core                       19        0        9        1          172
   u_core_por_sync               6        2        0        1          138
   u_core_queue_sync             6        2        0        1          138
   u_core_sync                   6        2        0        1          138
   u_history                  1525      670        0        6        39327
   u_link_clock_mux              1        0        0        0           18
   u_link_por_sync               6        2        0        1          138
   u_link_queue_sync             6        2        0        1          138
   u_link_rx                   130       45        1        1         2898
   u_link_sync                   6        2        0        1          138
   u_record                    329       73       13        2         5674
   u_result_port               766      176       51        1        13746
   u_sequencer                1854      418      146        1        33015
   u_sign_gen                  715       96       90        0         9896
   u_spi                      1665      455       83        1        32427
   u_spi_clock_mux               1        0        0        0           18
   u_subsum_fifo               867      222       34        3        16471
   total                     29624     3695     1633       34       425684
