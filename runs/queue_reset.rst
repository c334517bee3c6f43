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
No release run of the current commit was made, so its sign-off, its views
and the reset sweep on its netlist are still to come.
