=====================================
Repeatable build from an empty folder
=====================================

Release 1.0 did not rebuild from its own checkout (run ``rebuild_1_0``,
recorded in the correction of "Release run of the closure changes"). This
record gives the changes to the stage keys, the check that shows them, and
two builds from empty folders compared stage by stage.

1 What a stage key holds
========================

Each stage of ``make`` is redone when its key changes. Up to release 1.0 the
key held the stamp of the stage before it, the stage's files, its sections of
``flow/config.mk`` and the settings on make's command line. It did not hold
the thread count when that came from the environment, nor the tools, nor the
environment of the flow, so a stage made with another thread count was kept.

From commit 7057dc8 every flow step runs under ``env -i`` with a fixed list
of variables (``FLOW_ENV_VARS`` in the Makefile), and each key adds:

* the thread count, ``threads $(NUM_CORES)``, whatever its source;
* that list of variables with their values;
* the flow targets the stage runs;
* ``scripts/flow_key.sh``: the path, version and executable checksum of
  OpenROAD, Yosys, ABC, KLayout and Python, a checksum of the flow's
  Makefile, scripts, utilities and platform, and one of the kit's cell,
  SRAM, pad and rule files.

``make key-STAGE`` prints a stage's key, and ``make flow-print-NAME`` a flow
variable as the stages see it.

2 The check of the keys
=======================

``scripts/key_check.sh`` runs in ``make ci``. It computes the key of the
first stage and fails unless equal settings give equal keys, a thread count
of 8 and one of 4 give different keys (from the environment and from the
command line), and a flow variable in the caller's environment (the placer's
seed ``OR_SEED``) neither changes the key nor reaches the flow. It was seen
to fail on two bad inputs, copies of the Makefile in the project's root:

==========================================  ============================================
Bad input                                   Outcome
==========================================  ============================================
the key without ``threads $(NUM_CORES)``    FAIL: thread count 8 and 4 from the
                                            environment give one key
``env`` in place of ``env -i``              FAIL: OR_SEED from the caller's environment
                                            reached the flow (``OR_SEED: 4242``)
==========================================  ============================================

3 Two builds from empty folders
===============================

Two checkouts of commit 7057dc8 (the first one in the project's place, the
second one in a folder of its own) built the base variant from empty
``build/`` folders side by side at ``NUM_CORES=8``: runs ``rebuild_a`` and
``rebuild_b``, 2026-12-21, from 13:47. ``scripts/build_compare.py`` compared
them stage by stage, by the checksum of each stage database, of the DEF that
OpenROAD writes from it, and every value of the flow's metrics files:

================  =============  =============  =================================
Stage database    ``rebuild_a``  ``rebuild_b``  DEF, metrics
================  =============  =============  =================================
1_2_yosys.v       26dba5150757   26dba5150757   \-
1_synth.odb       b13858d99fd3   b13858d99fd3   same, same (3)
2_floorplan.odb   e8b83ec88529   e8b83ec88529   same, same (42, 3, 3, 3)
3_3_place_gp.odb  ba9f304f8280   ba9f304f8280   same, same (3, 5, 35)
3_place.odb       6a6d8a86a201   6a6d8a86a201   same, same (45, 47)
4_cts.odb         bd918accccb9   bd918accccb9   same, same (52)
5_1_grt.odb       1ae663cdeac6   3da17dd7dd73   same, same (62)
5_2_route.odb     f9184b72e0e2   f9184b72e0e2   same, same (32)
5_route.odb       d724382dc34a   d724382dc34a   same, same (4)
================  =============  =============  =================================

(In brackets: the number of metrics in each metrics file of the stage.)
Every database is byte for byte the same but that of global routing, whose
DEF, route guides, netlist and metrics are the same. The difference lies in
the numbering of the pin access points: their 117,871 positions are the
same, and their numbers are not. The stage begins with the detailed
router's ``pin_access`` on eight threads, which numbers the points in the
order in which its threads finish. The detailed routing stage takes pin
access again, and its database is the same in both builds.

The step is pinned: ``flow/tcl/groute_setup.tcl`` runs ``pin_access`` on one
thread, and the rest of the stage keeps the thread count. In the checkout of
``rebuild_b`` the global route stage then ran twice from the same clock
tree database, and both runs wrote the same ``5_1_grt.odb`` (checksum
1ae663cdeac6), which is also that of ``rebuild_a``, made before the pin.
The databases of ``rebuild_a`` are therefore those that the pinned flow
makes; the rest of its runs were kept.

The first ECO round of the two builds (the ECO of commit 560c2ef, run side
by side) wrote the same ``5_4_eco_1.odb`` (checksum 1de1b342c781); the
extracted SPEF differ only in their ``*DATE`` line. The second checkout was
stopped after that round, to leave the cores to the first.

4 The ECO's router on a build from an empty folder
==================================================

The first ECO round of ``rebuild_a`` stopped ten minutes into its detailed
route with DRT-1231: pin ``A_DOUT[45]`` of the ``u_hist1`` macro had no
access point. The macros ``u_hist1``, ``u_hist4``, ``u_acc1`` and
``u_acc4`` have pins off the routing grid (DRT-0418 in the base route too),
and the router takes pin access only for the nets that it routes; the round
had changed another net of that macro. Two forms of a retry were tried and
dropped: one net at a time needed a route of ten minutes for each output pin
in turn, and a second ``detailed_route`` in the same session after the error
left 1,673 markers that 33 iterations did not change. The committed form
(560c2ef) routes again every net of each macro that a changed net reaches:
2,591 more nets in the first round, which then routed to no marker.

5 Times
=======

At ``NUM_CORES=8``, with the two builds side by side up to detailed routing,
the base stages of ``rebuild_a`` took 1 h 50 min (13:47 to 15:37; detailed
routing 76 min of it), the three ECO rounds 1 h 5 min (the second build's
first round beside them), and the port stage with the trim pass, the
platform's filler, metal fill, final report and GDS stream 30 min. The
port session wrote the same database in both of its runs (before and after
the trim pass was added), checksum 21e5b248f130.

6 The comparison script
=======================

``scripts/build_compare.py BUILD_A BUILD_B --through STAGE [--def]`` made
the table of section 3. It fails on any difference and on a missing
database or metrics file. It was seen to fail on a copy of the first two
stages of ``rebuild_a`` with one metric changed by 0.001
(``floorplan__timing__hold__ws``: DIFFERENT, exit 1) and on the same copy
with ``1_synth.odb`` removed (1 missing).

7 The clock tree stage followed the session's addresses
=======================================================

The release run of commit 3e478a9 (run ``rebuild_c``: ``SIGNOFF_RECORD=1
make signoff NUM_CORES=8`` on a clean clone with an empty ``build/``
folder, from 19:28 on 2026-12-21) wrote the databases of ``rebuild_a``
through ``3_place.odb`` (6a6d8a86a201), and another clock tree database:

* ``4_cts.odb`` b4eceb1d9278 against bd918accccb9, with the same metrics.
  Its DEF differs in one net alone, ``link_capture_rise_1``, whose eight
  register clock pins are listed in another order, and its netlist lists
  the same wires in another order.
* ``5_1_grt.odb``: the same DEF but for that net, and the same route
  guides, that net's in another order.
* ``5_route.odb``: detailed routing took another course from there (its
  first iteration 11,988 markers in ``rebuild_a``, 12,007 here) and ended
  with no marker, 2,672,831 um of wire against 2,672,816 um, and
  561,459 components against 561,454 (antenna and filler cells).

The first ECO round then differed too: worst setup in the flow 0.26 ns
against 0.29 ns, 35 buffers on 79 nets against 37 on 80, 12 hold buffers
against 31, and 2,550 nets routed again against 2,937. Its layout could not
give the committed views, which are those of ``rebuild_a``, so ``rebuild_c``
was stopped at 22:22 in its third ECO round, to leave the cores to the
build of the fix (run ``rebuild_d``). It gave no sign-off verdict.

The cause is in ``flow/tcl/clock_finish.tcl``. The link capture tree took
its registers from ``scs::port_registers``, which returned them by
``lsort -unique`` on the session's handles, whose text holds the address of
each object; it also removed the old clock nets in the order of their
handles. The order of the sinks on the new nets, and the numbers of the
nets made after the removal, then followed the addresses that the session
gave its objects, which changed with the checkout's path. Commit ec2d397
sorts the registers and the nets by name.

The clock tree steps (``do-4_1_cts do-4_cts``) were run from that same
``3_place.odb`` in several checkouts at ``NUM_CORES=8``:

==============================================  ========  ======================
Checkout path                                   Commit    ``4_cts.odb``
==============================================  ========  ======================
``/work/main`` (``rebuild_a``)                  7057dc8   bd918accccb9
``/var/cache/jabiru-scs/twin/main``             7057dc8   bd918accccb9
(``rebuild_b``)
``/var/cache/jabiru-scs/release/main``          3e478a9   b4eceb1d9278
(``rebuild_c``)
``/var/cache/jabiru-scs/probe/main``, 3 runs    3e478a9   fa00e57112d4 each time
``/tmp/p2/main``                                3e478a9   8a2743dbaec1
``/var/cache/jabiru-scs/probe/main``, 2 runs    ec2d397   450e4c9cf545 each time
``/tmp/p2/main``                                ec2d397   450e4c9cf545
``/var/cache/jabiru-scs/x101/main``             ec2d397   450e4c9cf545
(``rebuild_d``)
==============================================  ========  ======================

Before the fix a checkout repeated its own result, and checkouts at other
paths gave four different databases; after it, three paths gave one.

``scripts/cts_repeat.sh BUILD [REV]`` makes that comparison: it clones a
revision twice at paths of different lengths, runs the clock tree steps in
both from BUILD's placed database, and fails unless the two databases are
the same. It failed on 3e478a9 (8a2743dbaec1 against bd918accccb9,
DIFFERENT, exit 1) and passed on ec2d397 (450e4c9cf545 in both, same). It is not part
of ``make ci``, whose flow ends at global placement.

8 The build of the fix from an empty folder
===========================================

Run ``rebuild_d`` is ``make signoff NUM_CORES=8`` on a clean clone of
ec2d397 with an empty ``build/`` folder, from 20:58 on 2026-12-21; until
22:22 ``rebuild_c`` ran beside it, and from 23:13 ``rebuild_e`` at a lower
priority. Its stages:

=============================================  ========  ==============================
Stage                                          Ended     Result
=============================================  ========  ==============================
synthesis to clock tree                        21:14     ``4_cts.odb`` 450e4c9cf545
global route (pin access on one thread)        22:04     no overflow
detailed route, filler                         22:59     no marker
ECO round 1                                    23:26     worst setup in the flow 0.23 ns;
                                                         40 buffers on 73 nets, 41 hold
                                                         buffers, 3,272 nets routed again
ECO round 2                                    23:44     0.23 ns; 8 buffers on 54 nets,
                                                         2 hold buffers, 2,272 nets
ECO round 3                                    00:02     0.22 ns; 3 buffers on 44 nets,
                                                         2 hold buffers, 703 nets
port session, port pass, filler, fill, report  00:32     see below
GDS stream, seal ring, fill, density check     00:57     density check passed
views                                          00:59     committed as f4cabe9
=============================================  ========  ==============================

The port pass timed each result port on the extracted layout after the port
session, and stepped three cells ahead of pads up the ladder:

==============  =====================  =======================================
Port            Before the pass        After
==============  =====================  =======================================
``res_d[3]``    -0.0149 ns             +0.0360 ns, ``sg13g2_dlygate4sd1_1``
``res_d[2]``    +0.0185 ns             +0.0621 ns, ``sg13g2_dlygate4sd2_1``
``res_valid``   +0.0023 ns             +0.0537 ns, ``sg13g2_dlygate4sd1_1``
``res_d[1]``    +0.0223 ns             kept (over the aim of +0.020 ns)
``res_d[4]``    +0.0331 ns             kept
==============  =====================  =======================================

The other result pins read +0.0477 ns and more. The views differ from those
of ``rebuild_a`` in the three Liberty files (the LEF and SDC views are the
same); at the typical corner the ``clk`` arc's first ``cell_rise`` entry is
0.86415 ns in ``rebuild_a`` and 0.87931 ns here. The sign-off step of this
run compared against the views of ``rebuild_a`` that its checkout held, so
its ``rebuilt`` check failed by construction (65 entries of the typical view
alone). Its verdict, at 02:06 on 2026-12-22:

.. code-block:: text

   SIGNOFF FAIL scs_chip (not signed off): 28 passed; failed: rebuilt;
   open: routing; not applicable: lock, frozen, levels, faults

=====================================  =========================================
Figure                                 ``rebuild_d``
=====================================  =========================================
Hold, fast corner, ``func``, ``bist``  +0.022297 ns; ``shift`` +0.056202 ns
Setup, slow corner                     +0.221396 ns; ``shift`` +2.788 ns
Port skew, clock slew                  0.613 ns, 129 ps
Power, clock power                     64.23 mW, 14.28 mW
IR drop                                0.41% (4.39 mV)
``drc``, ``lvs``                       pass, 27 of 27
Cells (``size``)                       29,554
``make signoff`` steps                 8 of 9 (the sign-off step failed)
=====================================  =========================================

The whole ``make signoff`` ran from 20:58 to 02:10.

Run ``rebuild_e`` built ec2d397 from an empty folder at
``/var/cache/jabiru-scs/e/main``, a path of another length, at
``NUM_CORES=8``. ``scripts/build_compare.py`` with ``--def`` gave the same
databases, DEF and metrics as ``rebuild_d`` from synthesis through the clock
tree. The global-route databases differ in 692 bytes (a3062c094b7e against
d16a02b93c8c), while their DEF (88b5b47506c3), route guides and metrics are
the same. From there the detailed-route databases are the same, byte for
byte (``5_2_route.odb`` 6e3dd8cd46f4, ``5_route.odb`` 884ac7f0a3b4), so the
bytes that differ in the global-route database do not reach the layout.
Where they lie was not found. The first two ECO rounds of both builds
wrote the same databases too (``5_4_eco_1.odb`` 1aaf4638581b,
``5_4_eco_2.odb`` 595882dacda8). ``rebuild_e`` was stopped in its third ECO
round and not finished, so the comparison went no further; section 9
compares the whole build with another.

9 The release run of 1.0.1
==========================

Run ``release_1_0_1`` is ``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` on a
clean clone of e16eafd, the commit that holds the views of ``rebuild_d``, at
``/var/cache/jabiru-scs/rel/main``, with an empty ``build/`` folder (a plain
folder) and the specification's lock beside the clone, so that ``lock``
applies. It started at 13:18 on 2026-12-22 and ended at 15:27:18 (2 h 9 min),
with ``make ci`` on another clone beside it from 14:15 to 14:23 and no other
build. A first release run of e16eafd, started at 02:29 the same day on
another machine, was cut off in its sign-off step when that machine was shut
down; its build folder and log are lost, and the run was made again from the
start on this machine. Its stages:

=============================================  ========  ==================================
Stage                                          Ended     Result
=============================================  ========  ==================================
synthesis to clock tree                        13:24     ``4_cts.odb`` 450e4c9cf545
global route                                   13:43     no overflow
detailed route, filler                         14:02     no marker
ECO rounds 1, 2 and 3                          14:28     ``5_4_eco_3.odb`` e9792c0e7e8f
port session, port pass, filler, fill, report  14:38     ``6_final.odb`` c79762c02624
GDS stream, seal ring, fill, density check     14:42     density check passed
views                                          14:53     1 h 35 min from the empty folder
sign-off command                               15:20     SIGNOFF OPEN, ``routing`` open
the project's steps after sign-off             15:27     9 passed, 0 failed
=============================================  ========  ==================================

The SHA-1 of its databases against those of ``rebuild_d``, whose checksums
were taken from its build folder on the machine of the first attempt before
that machine was shut down:

======================================  ==============  ==============  =============================
Item                                    ``rebuild_d``   this run        Equal
======================================  ==============  ==============  =============================
``4_cts.odb``                           450e4c9cf545    450e4c9cf545    yes
``5_1_grt.odb``                         a3062c094b7e    a3062c094b7e    yes
``5_route.odb``                         884ac7f0a3b4    884ac7f0a3b4    yes
``5_4_eco_1.odb``, ``_2``, ``_3``       1aaf4638581b,   the same        yes
                                        595882dacda8,
                                        e9792c0e7e8f
``5_4_eco_port.odb``                    8318a3d2aef2    8318a3d2aef2    yes
``6_final.odb``                         c79762c02624    c79762c02624    yes
``6_final.def``, ``6_final.v``          26bf6618b6b5,   the same        yes
                                        1720068955c6
``6_final.gds``, dates blanked          59a4dc78e25d    59a4dc78e25d    yes
``build/gds/scs_chip.gds``, dates       970a1f958ef2    970a1f958ef2    yes
blanked
Liberty, SDC and LEF views              committed       built           yes, byte for byte
======================================  ==============  ==============  =============================

The GDS streams were compared by ``scripts/gds_compare.py``, which blanks
the dates that the stream writers put into the header of the library and of
each structure (400 headers here) and gives the SHA-1 of the rest. On this
run's files it gave DIFFERENT (exit 1) for ``6_final.gds`` against the
finished ``build/gds/scs_chip.gds``, which adds the seal ring and fill, and
failed (exit 2) on the finished stream cut off after 1 MB. The pad order
that the run built holds the same table as ``doc/pad_order.rst``; the two
differ in the sentence that names the database, which the committed file
gives as the run ``rebuild_d``.

The global-route database of this run is that of ``rebuild_d``
(a3062c094b7e); that of ``rebuild_e`` differs from it in 692 bytes, and so
did that of the first attempt (d16a02b93c8c in both). Read back in
OpenROAD, the two databases give the same preferred access points for every
instance pin and the same flags for every net and instance. The bytes that
differ lie in 110 records of 131 bytes, each differing in one flag bit,
twice over, and in 472 bytes further on, whose values look like rising lists
of ids; of which kind of object these are was not found. They do not reach
the routed layout.

Its verdict, at 15:20:

.. code-block:: text

   SIGNOFF OPEN scs_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record

``routing`` is open on ``top_layer`` alone (30 bond-pad nets on TopMetal2,
the ``tool:`` row); the other five routing items pass. ``record`` is not
applicable because the run writes ``runs/signoff.csv`` instead of comparing
it. ``make signoff`` ended with ``9 passed, 0 failed``.

Figures of the run, from sign-off's ``report.json`` and the project's steps:

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Setup, ``func`` and ``bist``, slow      +0.2214 ns, ``u_acc2/sum[18]`` to
                                        ``u_acc2/best_value[13]``
Hold, ``func`` and ``bist``, fast       +0.0223 ns, ``res_d[1]``
Hold and setup, ``shift``               +0.0562 ns (fast), +2.788 ns (slow)
Result port, slow / typical / fast      setup 8.309 / 9.248 / 9.777 ns at
                                        ``res_d[0]``; hold 0.654 / 0.224 /
                                        0.0223 ns at ``res_d[1]``
Port skew, ``func`` / ``shift``         0.327 ns / 0.613 ns
Clock slew, typical                     129 ps
Power, aligned close                    64.23 mW, clock 14.28 mW, pads 16.83 mW
Core with SRAM accesses counted         47.41 mW
Static IR drop                          VDD 0.41% (4.39 mV), VSS 0.34% (3.67 mV)
Electromigration, worst                 39.0% (VDD Metal1 rail)
BIST power                              35.07 mW, 49.77 mW with SRAM accesses
Cells, cell area, utilization           29,554, 607,900 um2, 52.6%
Routed signal nets above Metal5         0 of 39,828 (``scripts/top_layer_check.py``)
DRC, LVS                                0 counted markers; 27 of 27
======================================  ==========================================

All of these equal the figures of ``rebuild_d``'s sign-off.
