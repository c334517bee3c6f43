===============================
Queue resets laid out again
===============================

The queue reset now reaches each domain through a synchronizer that takes the
request as data, and the queue pointers are cleared by a handshake once both
sides have stopped (specification, sections 5 and 6). This record gives the
layout runs of that change on the flow of release 1.1, with no spare groups
and three ECO rounds, and what each one decided.

1 Reference build of release 1.1
================================

Run ``r11`` rebuilt commit 764ea7e from an empty build folder (``make eco
NUM_CORES=8``) on this machine, for the reset sweep's run on release 1.1. Its
databases equal those of ``release_1_1c`` byte for byte:

============================  ==============
Database                      SHA-1 (first 12)
============================  ==============
``base/4_1_cts.odb``          4343371d0c75
``base/5_route.odb``          7af98ad50e42
``eco/6_final.odb``           38af5690b97b
============================  ==============

2 Runs of the repaired RTL
==========================

``rel_a`` (commit bf9e048, clean clone, empty build, ``make signoff
NUM_CORES=8``) stopped in the placement stage, at the scan stitch:

.. code-block:: text

   Error: global_place.tcl, 78 res_d[0] is driven by u_core/_27_ (sg13g2_nor3_2), not by the folded test mux

Synthesis had folded the link reset's pin mask into the test mux ahead of
each ``res_d`` pad. The mask became kit AND cells (1fd57e6).

``rel_b`` (commit 1fd57e6, clean clone, empty build, 15:35 to 17:55) ran to
the end. Sign-off gave SIGNOFF FAIL, with 24 checks passed:

.. code-block:: text

   SIGNOFF FAIL scs_chip (not signed off): 24 passed; failed: crossings, electrical, rebuilt, goals; open: routing; not applicable: lock, frozen, levels, faults, record

The misses and their causes are listed below.

===========  =====================================================  ==============================================
Check        Reading                                                Cause and fix (981bfe6)
===========  =====================================================  ==============================================
crossings    logic ahead of the queue request synchronizers joins   one request to each synchronizer: CTRL keeps
             CTRL's two bits and BIST running and can glitch;       the queue request as a register, BIST running
             the judged flag matched no entry                       has a link synchronizer of its own; the entry
                                                                    names the flag as synthesis does
                                                                    (``link_clear``)
electrical   ``fanout15815`` 327.0 fF, ``fanout15831`` 301.6 fF     1x buffers of the third ECO round, sized on
             against 300 fF at the slow corner                      estimates; a session after the rounds sizes
                                                                    them on the extracted wires
goals        setup +0.091 ns against +0.200 ns                      ``token[126]`` to ``u_acc2/sum[31]`` through
                                                                    a 1x placement buffer on 254 fF (1.6 ns of
                                                                    slew); the same session resizes cells,
                                                                    without buffering, to the rounds' aim
rebuilt      the views differ from those committed                  the views of this layout were not committed
===========  =====================================================  ==============================================

Every timing, power and layout figure besides these passed: hold
+0.0269 ns (fast), power 56.31 mW, clock power 6.47 mW, utilization 51.9%,
IR drop 0.34%, DRC, LVS, equivalence, the bench (17 of 17) and the
netlist simulations. Of the steps of ``make signoff``, SRAM power,
electromigration, BIST power, the BIST simulation, the four-state check and
the top-layer check passed. The scan shift failed because the chains grew
from 457 to 459 flops (3,671 flops, against the lengths written in
``scripts/scan_sim.sh``), and the final report on its outline proposal, a
listed miss. The reset sweep (run record "Reset writes swept across clock
edges") then found the pin mask reaching ``res_d`` before ``res_valid``;
the data are now masked by the masked valid.

The session of ``flow/tcl/eco_capacitance.tcl`` was tried on the third
round's database of ``rel_b``, with that run's last extraction. It gave both
buffers ``sg13g2_buf_2`` and resized one cell, and read the worst setup
slack as +0.358 ns against +0.09 ns before it, with six nets routed again:

.. code-block:: text

   eco: fanout15815 drives 0.33 against 0.30, now sg13g2_buf_2
   eco: fanout15831 drives 0.30 against 0.30, now sg13g2_buf_2
       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    0.358 | ...
   worst slack max 0.36

That reading is the session's own, on the extraction it was given.

3 Global route of 981bfe6
=========================

Commit 981bfe6 was built to the global route in the working build folder
(``make groute NUM_CORES=8``, run ``groute_981``). The route has no
overflow, and the flow's estimated timing is close to that of the
reference build of 764ea7e (``ref_764``, run record "Spare cells"):

=====================================  ==============  ==============
Figure                                 ``ref_764``     ``groute_981``
=====================================  ==============  ==============
Routing usage                          10.65%          10.78%
Overflow                               0               0
Wire length                            3,299,529 um    3,336,415 um
Worst setup slack (estimated)          +0.04 ns        +0.01 ns
=====================================  ==============  ==============

Hold was met by 369 buffers after the route.

The scan shift of CI then failed on the placed database of 1ae1ab8 (the
same RTL): chain 0 lost its data from flop 335 on, 26,683 flop errors. The
four new falling-edge flops (the falling stages of the link reset
synchronizers and the flop that takes the beats for the cut) had been
stitched into the body of chain 0, where a falling-edge flop after a
rising-edge one lets a bit through in the same cycle. The stitch now puts
every falling-edge flop at the head of a chain (``flow/tcl/scan_stitch.tcl``),
and the scan shift of the placed database passes with chains of 460, 460
and six of 459 flops. The placement of ``groute_981`` predates that fix.

4 Release run of fb91191
========================

``rel_c`` (commit fb91191, the RTL of 981bfe6 with the scan stitch of
170d268, clean clone, empty build, ``SIGNOFF_RECORD=1 make signoff
NUM_CORES=8``) ran from 20:24 to 22:32 on 2026-12-24. Sign-off gave SIGNOFF
FAIL, with 26 checks passed:

.. code-block:: text

   SIGNOFF FAIL scs_chip (not signed off): 26 passed; failed: crossings, rebuilt; open: routing; not applicable: lock, frozen, levels, faults, record

The two misses and their causes are listed below.

===========  =====================================================  ==============================================
Check        Reading                                                Cause and fix
===========  =====================================================  ==============================================
crossings    ``u_core.u_spi.ctrl_link_reset`` reaches ``res_d[0]``  the pin mask of a link reset, which is taken
             to ``res_d[7]`` and ``res_valid``, which are no        ahead of the request synchronizers by design;
             flip-flops                                             it now has a crossing entry of its own
                                                                    (scheme ``other``, 1ded2ef), ahead of the
                                                                    synchroniser entry. The same reading stood in
                                                                    ``rel_b`` behind its two other crossing faults
rebuilt      the views differ from those committed                  the views of this layout are committed in
                                                                    311be4d
===========  =====================================================  ==============================================

With the new entry, ``signoff run --only crossings`` on this run's database
passed 16 of 16 items. The figures of the run are given below, against
release 1.1 (``release_1_1c``).

=========================================  ===================  ===================
Figure                                     ``release_1_1c``     ``rel_c``
=========================================  ===================  ===================
Setup, ``func``, slow corner               +0.523 ns            +0.398 ns
Hold, every mode and corner                +0.0464 ns           +0.0208 ns
                                           (``res_valid``)      (``res_d[1]``)
Power at the aligned close                 56.55 mW             56.24 mW
Clock power                                6.81 mW              6.52 mW
Core utilization                           51.9%                51.8%
Cells, buffers and ties aside              29,554               29,479
Static drop, VDD and VSS                   0.35%, 0.29%         0.34%, 0.31%
Registers proved against the RTL           3,722 of 3,728       3,747 of 3,747
=========================================  ===================  ===================

The worst setup path runs from ``u_history/row[0]`` to the combiner's
``q_sum[1][2]``. The worst hold is the output hold of ``res_d[1]`` at the
fast corner, 0.76 ps above the target of +0.020 ns. The session after the
ECO rounds found no buffer over its capacitance limit. Of the eleven steps
of ``make signoff``, nine passed: the scan shift (chains of 460, 460 and six
of 459), the four-state check, the BIST simulation, the reset sweep (run
record "Reset writes swept across clock edges", section 7), the top-layer
check, SRAM power, electromigration and BIST power (44.62 mW with the SRAM
accesses counted). The final report failed on its outline proposal, a
listed miss (171.9 um under the macro columns, against 180 um), and the
``signoff`` step on the verdict above.

The worst setup path of ``rel_c`` (``func``, slow corner, sign-off's
report) starts at a 1x history register and a 1x placement buffer, each
driving about 260 fF with 1.6 ns of slew; the rest is the combiner's
adder:

.. code-block:: text

   Startpoint: u_core/u_history/row[0]$_DFF_P_
   Endpoint: u_core/u_combiner/q_sum[1][2]$_DFF_P_
        3  261.4228    1.6431    1.4771    3.7631 ^ u_core/u_history/row[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        5  256.1231    1.6166    1.5019    5.2649 ^ u_core/place11694/X (sg13g2_buf_1)
                                           9.8094   data arrival time
                                           0.3977   slack (MET)

The worst hold is the output hold of ``res_d[1]`` at the fast corner,
+0.0208 ns from its register to the pin, after the mask's AND cell.

5 Release 1.1.1
===============

``rel_c2`` ran ``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` of 311be4d,
which commits the views of ``rel_c``, in the build folder of ``rel_c``: every
stage was kept by its key, and the sign-off and the steps ran again. It gave
SIGNOFF OPEN with the ``routing`` ``tool:`` row alone, and 10 of the 11
steps passed, the final report failing on its outline proposal:

.. code-block:: text

   SIGNOFF OPEN scs_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, levels, faults, record

``lock`` was not applicable in that folder, which had no copy of the
specification's lock beside it.

``rel_d`` is the release run of 311be4d (clean clone, an empty build folder
of its own, the specification's lock beside it, ``SIGNOFF_RECORD=1 make
signoff NUM_CORES=8``), from 22:34 to 00:48. Its databases equal those of
``rel_c`` byte for byte (``base/4_1_cts.odb`` 58c36f981031,
``base/5_route.odb`` 1487b09feae0, ``eco/6_final.odb`` a4afc9de53b0), and
so do all its sign-off figures but the bench's run time:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  crossings    16 of 16 items passed, 34 s
   SIGNOFF OPEN scs_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record
   10 passed, 1 failed

The failed step is the final report's outline proposal, a listed miss. The
reset sweep passed at both corners with the figures of ``sweep_rel_c``.
``rel_d`` is release 1.1.1 (run record "Releases", section 6), and
``runs/signoff.csv`` is renewed from it. Every target of release 1.1 is met
again; the hold target of +0.020 ns by 0.8 ps.
