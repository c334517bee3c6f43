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
