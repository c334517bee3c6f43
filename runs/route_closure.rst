===============================================
Closure run with the rebuilt clock structure
===============================================

Run ``route_closure`` took the design from synthesis to a routed, filled and
sealed GDS on the frozen outline with the rebuilt clock structure, and
``eco_closure`` is its ECO. Both were made by ``make final``, ``make eco``
and ``make gds`` at ``NUM_CORES=8``, with the flow, constraints and RTL of
commit f1b143d. The run took 1 h 41 min from synthesis to the routed
database.

1 What changed against ``route_frozen``
=======================================

The changes below went into this run, each for one sign-off miss of
``eco_frozen``.

======================================  ====================================================
Change                                  Cause it addresses
======================================  ====================================================
Gate clones, a buffer beside every      clock slew behind one clock gate of ``u_acc1``,
gate, subtree balance, an own SRAM      core skew, SRAM leads and the link port skew
trunk with taps aimed from each
macro's paths, a local link capture
tree
20% slew and capacitance margin in      SRAM inputs just above their 0.595 ns limit
every repair (``SLEW_MARGIN``,
``CAP_MARGIN``)
Placement estimates ahead of the        the ECO's new buffers were sized on nets with no
extracted SPEF in each ECO round        parasitics (EST-0027)
ECO timed in the flow mode              shift hold at two scan inputs, which the ``func``
(``scan_en`` free)                      mode of the ECO could not see
A buffer beside each SRAM input still   long two-pin nets that ``repair_design`` left
above 90% of its slew limit             above the SRAM limit
Project fill rules on the command line  the platform overrode ``FILL_CONFIG``, so the
                                        density rules failed
======================================  ====================================================

Before the run, one round of the new ECO script was tried on the final
database of ``eco_frozen`` (its extraction scaled as sign-off scales it). It
left no slew miss, 11 capacitance misses of at most 0.04 pF at register
outputs and a shift hold slack of +0.04 ns at the fast corner, so the ECO was
cut from three rounds to two.

2 Global route
==============

The global route had no overflow, with 18.4% of Metal2 and 17.5% of Metal3 in
use. It found 7 setup endpoints at up to -0.347 ns on the calibrated
estimates and repaired them to 0.00 ns, and put in 271 hold buffers.

.. code-block:: text

   Metal2          517776         95026           18.35%             0 /  0 /  0
   Metal3          911815        159843           17.53%             0 /  0 /  0
   Total          3459248        368917           10.66%             0 /  0 /  0

3 Clock tree
============

The tree stage split 11 clock gates into 2 to 22 clones, put 20 buffers in
to keep clock fanout within 8, and placed 135 delay cells in two balancing
passes. The table below compares the tree stage of this run with that of
``route_frozen``, both on estimated parasitics at the slow corner.

====================================  ===================  ===================
Item (tree stage)                     ``route_frozen``     ``route_closure``
====================================  ===================  ===================
core registers, min to max arrival    3.00 to 3.65 ns      2.70 to 3.00 ns
core registers, spread                0.65 ns              0.295 ns
gated against ungated registers       within 0.08 ns       2.70 to 2.97 against
                                                           2.81 to 3.00 ns
clock tree cells                      \-                   819, 23,879 um2
hold buffers of the tree stage        798 repair cells     584
worst setup, hold after repair        \-                   +0.05, +0.08 ns
====================================  ===================  ===================

The 13 SRAM clock taps hang on 3 trunks. Each tap was aimed from its macro's
own paths, and every aim asked for no delay cell: the macros' input hold
(-0.03 to -0.06 ns before repair at ``u_acc2`` to ``u_acc4``) keeps the tap
as early as the trunk gives, 0.95 to 1.18 ns ahead of the registers. The
planned lead of about 0.5 ns would cost that hold.

4 ECO
=====

The ECO ran two rounds and the fast-corner session for the result port, in
1 h 10 min. The repair counts are taken against 20% margins, so they include
nets that were within their limits.

.. code-block:: text

   round 1: worst slack max 0.26
   round 1: [INFO RSZ-0034] Found 31 slew violations.
   round 1: [INFO RSZ-0035] Found 8 fanout violations.
   round 1: [INFO RSZ-0036] Found 43 capacitance violations.
   round 1: [INFO RSZ-0038] Inserted 35 buffers in 79 nets.
   round 1: eco: 11 SRAM inputs buffered at their pins
   round 1: [INFO RSZ-0032] Inserted 8 hold buffers.
   round 1: eco: 186 nets routed again
   round 2: worst slack max 0.24
   round 2: [INFO RSZ-0034] Found 17 slew violations.
   round 2: [INFO RSZ-0036] Found 45 capacitance violations.
   round 2: [INFO RSZ-0038] Inserted 5 buffers in 62 nets.
   round 2: eco: 6 SRAM inputs buffered at their pins
   round 2: [INFO RSZ-0032] Inserted 1 hold buffers.
   round 2: eco: 57 nets routed again
   port:    worst slack min -0.07
   port:    eco: res_d[2] hold 0.070 ns with sg13g2_dlygate4sd1_1 ahead of its pad
   port:    eco: 16 nets routed again

Seven result ports came out of the rounds short of output hold at the fast
corner, against one in ``eco_frozen``; the difference was not traced. The
port session put a ``sg13g2_buf_1`` or a
``sg13g2_dlygate4sd1_1`` ahead of each of their pads, and every port then
held at least 0.07 ns. Every routing ended with no router violation and no
antenna violation.

.. image:: route_closure.png
   :width: 480

The picture leaves out the supply grid and the fill.

5 Sign-off
==========

``signoff run signoff/scs_chip.toml -j 12 --record`` judged the final
database of ``eco_closure`` with the configuration and pending list of commit
f45187a. The project's own checks of ``make signoff`` ran beside it on the
same database, each by its own command. The table below compares the whole
run with that of ``eco_frozen``, item by item.

=====================================  ==========================  ==========================
Item                                   ``eco_frozen``              ``eco_closure``
=====================================  ==========================  ==========================
setup, func and bist, slow             +0.159 ns                   +0.238 ns
hold inside the chip, fast             met                         met, +0.016 ns
output hold, fast                      met                         -0.0017 ns at ``res_valid``
hold, shift                            -0.065 ns, 2 endpoints      met, +0.077 ns
slew, slow corner                      44 pins                     none
capacitance, slow corner               20 pins                     1 pin, 318.3 fF
port skew, ``func``                    0.618 ns                    met
port skew, ``shift``                   met                         1.258 ns
clock slew, typical                    439 ps, 10 pins             met
IR drop, VDD and VSS                   0.44%, 0.40%                0.41%, 0.34%
Metal2 density                         29.6%                       36.9%
=====================================  ==========================  ==========================

The remaining items are the following.

* Output hold of ``res_valid``. The port session read +0.066 ns after it put
  a ``sg13g2_buf_1`` ahead of the pad, and sign-off read -0.0017 ns. Timed
  by the flow's own STA with sign-off's SPEF, the path gives exactly
  sign-off's figure, so the gap lies in the session's parasitics: the nets of
  its new buffers had none.
* Capacitance at ``u_hist4`` ``rdata[36]``. The second round left the
  register driving 318.3 fF against 300 fF.
* Port skew in ``shift``. All 18 link registers arrive about 1.2 ns after
  the mean of the 59 port registers that ``clk`` reaches in ``shift``
  (``fall_valid`` at 3.6 ns against 2.342 ns). In ``func`` the link tree is
  fed from ``lnk_clk`` and passes. The cause in the rebuilt structure has
  not been traced.
* ``routing:top_layer`` stays a limitation of the command.

LVS passes (27 of 27). The rule parts of the DRC and their markers, read
from the check's report databases at 03:45, are given below.

=================  ========  ============================================
Rule part          Markers   Rules
=================  ========  ============================================
front end          0
wells              0
density            0
extra 1, 2, 3, 5   0
back end, main     \-        still running
extra 0, 4         \-        still running
=================  ========  ============================================

The project's own checks on the same database gave the results below. The
SRAM power, electromigration, BIST power and final report ran on the files
that the ``power``, ``ir`` and ``parasitics`` checks of the sign-off run had
written, before that run ended.

=========================================  ===============================================
Check                                      Result
=========================================  ===============================================
SRAM access power (``sram_power.py``)      pass, 47.4 mW of core power with the accesses
                                           counted, against 34.8 mW as priced from the
                                           enables
Electromigration (``em_check.py``)         pass, worst 38.7% of the LEF limit at 1.25
                                           times the load (VDD Metal1 rail)
Density (``density_check.sh``)             pass, Metal2 36.86%, every layer in bounds
Scan shift, untimed, slow and fast         pass, 8 chains
Memory BIST, slow and fast corners         pass, stuck bit on ``u_acc2`` flagged alone
BIST power (``bist_power.sh``)             49.8 mW with the SRAM accesses counted
                                           (35.1 mW as sign-off prices them); the
                                           script stops without the run's report, and
                                           the 64.2 mW of the aligned close was summed
                                           by hand from sign-off's instance table and
                                           ``power.macro_mw``
Four-state reset check                     pass
Top-layer check of the router's wires      pass
Final report (``make final-report``)       fails only on the clock power, which it reads
                                           from the run's report; utilization 52.6%
=========================================  ===============================================

The final layout holds 864 hold buffers (``eco_frozen``: 1,228) and 1,126
clock buffers, inverters and delay cells (45,543 um2; ``eco_frozen``: 1,263
and 53,024 um2). At the slow corner the SRAM clock pins lead their registers
by 0.61 to 1.07 ns, and every read, write and hold slack of their ports is
positive, worst +0.191 ns (input hold of ``u_acc0``). The final report's row
for every register on ``clk`` spreads from 1.421 to 2.657 ns. It counts the
13 SRAM clock pins among its registers, and its minimum is the clock pin of
``u_hist1``; the 1.32 ns of ``eco_frozen`` in the same row came from its SRAM
pins as well.

6 Trial of the fixes on the routed database
===========================================

A third ECO round of the committed script and the port session with
placement estimates were run on the database of ``eco_closure`` in a variant
of their own (``ecofix``), and sign-off's ``slack`` and ``electrical`` checks
judged the result with a scratch copy of the configuration that names that
database.

.. code-block:: text

   round 3: [INFO RSZ-0036] Found 46 capacitance violations.
   round 3: [INFO RSZ-0038] Inserted 1 buffers in 57 nets.
   port:    res_valid (output)                      2.59    2.59    0.00 (VIOLATED)
   port:    eco: res_valid hold 0.099 ns with sg13g2_dlygate4sd1_1 ahead of its pad
   PASS  slack        60 of 60 items passed, 317 s
   figures: period_ns=8.51 setup_slack_ns=0.24041 hold_slack_ns=0.052675
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_core/u_history/u_hist4/rdata[36]$_DFF_P_/Q 318.3 fF (at most 300)

The port session's first report equals sign-off's at every result port.
After its repair, with its new nets estimated, sign-off finds every mode and
corner holding, worst +0.053 ns. The third round left the capacitance miss as it was, so the rounds
now put a buffer beside each register output still over its limit
(``eco.tcl``). One round of that script was then run on the database of
``ecofix`` (variant ``ecofix2``), and the same two checks judged it.

.. code-block:: text

   round 4: eco: 1 drivers over their capacitance limit buffered
   round 4: eco: 5 nets routed again
   PASS  electrical   28 of 28 items passed, 250 s
   PASS  slack        60 of 60 items passed, 251 s
   figures: period_ns=8.51 setup_slack_ns=0.24042 hold_slack_ns=0.0527

Neither trial database went through the GDS stage or the other checks, and
the three-round ECO of the committed flow has not been run whole.
