========
Releases
========

A release of ``scs_chip`` is built from nothing but its commit. On a clean
clone of that commit, with an empty ``build/`` folder (a plain folder, no
link to a cache) and the specification's lock beside it,
``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` runs once, whole. Its verdict,
its open rows and its figures are the release's, and ``runs/signoff.csv`` is
renewed from it. Releases 1.0.1 and 1.1 were built so. Release 1.0 was not,
and it does not rebuild from its own checkout.

The releases are listed below.

=======  ==========================  ==================  ==========  ========================  ===================
Release  Commit                      Release run         Date        Verdict                   ``make signoff``
=======  ==========================  ==================  ==========  ========================  ===================
1.0      6f43b98 (views), database   ``eco_release``,    2026-12-21  SIGNOFF OPEN, 29 passed,  9 passed, 0 failed
         of ``eco_release``          cached stages                   ``routing`` open
1.0.1    e16eafd                     ``release_1_0_1``   2026-12-22  SIGNOFF OPEN, 29 passed,  9 passed, 0 failed
                                                                     ``routing`` open
1.1      764ea7e                     ``release_1_1c``    2026-12-23  SIGNOFF OPEN, 29 passed,  8 passed, 1 failed
                                                                     ``routing`` open
=======  ==========================  ==================  ==========  ========================  ===================

No release is signed off: SIGNOFF OPEN is not SIGNOFF PASS. In each the
one open item is ``routing:top_layer``, a limitation of the sign-off command
(``tool:`` row in ``signoff/pending``). It counts the 30 signal ports, which
lie on the bond pads in TopMetal2 as in every padded chip, as nets above
Metal5. ``scripts/top_layer_check.py`` stands in for it.

1 Release 1.0
=============

1.1 Release run
---------------

Release 1.0 is the database of the run ``eco_release`` with the views of
commit 6f43b98. On a clean tree of that commit (``git clean -xdf``, with
``build/`` linked to the cache of stage databases),
``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` ran once, whole, from 06:21 to
08:02 on 2026-12-21::

    SIGNOFF OPEN scs_chip (not signed off): 29 passed; open: routing;
    not applicable: frozen, levels, faults, record
    ...
    9 passed, 0 failed

``scripts/top_layer_check.py`` found none of the router's 39,726 signal nets
above Metal5. Every other check of the command passed, DRC and LVS
included, and so did all nine steps of ``make signoff``. The run is recorded
in "Release run of the closure changes", and ``runs/signoff.csv`` was
written by it. The figures of release 1.0 are in that record. They are the
cached database's.

1.2 Build from an empty folder
------------------------------

Release 1.0 does not rebuild from its own checkout. Its stages from
synthesis to the routed database of ``route_closure`` were taken from the
cache for the release, because their inputs had not changed since
``route_closure``. The base variant's results from synthesis to global
placement in that cache had been overwritten by a stray ``make
route-picture`` with another core count, which was stopped, and the
synthesized netlist that sign-off reads comes from that rerun. The stage
keys of release 1.0 held the content of the inputs but not the thread count,
so ``make`` kept results that the committed files do not produce.

On a clean clone of e7482a1 with an empty ``build/`` (a plain folder, no
cache), ``make signoff NUM_CORES=8`` ran once, whole, from 09:05 to 13:28 on
2026-12-21 (run ``rebuild_1_0``, 4 h 23 min). Its verdict was SIGNOFF FAIL,
and ``make signoff`` passed 8 of its 9 steps (the sign-off step failed):

* ``slack``: output hold of ``res_d[3]`` at the fast corner, -0.0127 ns in
  ``func`` and in ``bist`` (1 of 11 endpoints);
* ``rebuilt``: the three committed Liberty views differ from those built,
  118 to 120 entries each (at the slow corner the ``clk`` arc's
  ``cell_rise`` is 1.199 ns committed against 1.295 ns built);
* ``routing:top_layer`` open on its ``tool:`` row, as in the release run.

Its other figures were setup +0.352 ns, power 64.21 mW, clock power
14.26 mW and IR drop VDD 0.41%. ``drc``, ``lvs`` (27 of 27) and ``record``
passed, and so did the project's own checks after sign-off. Synthesis gave
the 31,264 cells of the record, and the builds diverge from placement on.

The first ECO round of ``rebuild_1_0`` already differed from that of
``eco_release``:

=========================  ===============  ===============
ECO round 1                ``rebuild_1_0``  ``eco_release``
=========================  ===============  ===============
Worst setup in the flow    0.36 ns          0.26 ns
Buffers inserted           37 on 79 nets    35
Hold buffers               15               12
Nets routed again          499              210
=========================  ===============  ===============

The result port's hold is a second cause. The ECO's port session read
``res_d[3]`` at +0.056 ns after its repair where sign-off read -0.013 ns on
the same database, a gap of about 69 ps at the fast corner that the
session's aim of 0.05 ns does not cover. In ``eco_release`` the same gap
left only +4.6 ps.

2 From release 1.0 to release 1.0.1
===================================

2.1 Changes that landed first
-----------------------------

The changes below landed before the builds of section 2.2.

* Stage keys hold the thread count, the tools, the flow, the kit and a
  pinned environment, with a check in ``make ci``
  (``scripts/key_check.sh``). Two builds from empty folders at
  ``NUM_CORES=8`` (``rebuild_a``, ``rebuild_b``) gave the same databases,
  byte for byte, from synthesis through detailed routing and the first ECO
  round, but for the global-route database, which differed in the numbers
  of its pin access points alone. Pin access now runs on one thread, and
  two runs of that stage then wrote the same bytes, those of ``rebuild_a``
  (run record "Repeatable build from an empty folder").
* The ECO's detailed route no longer stops with DRT-1231 on a macro's
  off-grid pin. Every net of a macro that a changed net reaches is routed
  again with it.
* The result port's hold was fixed at its cause. The port session timed
  the net that it splits ahead of a pad on placement estimates (0.060 pF
  against 0.021 pF routed), and read +0.058 ns where sign-off read
  -0.008 ns. A second pass now times each result port on the extracted
  layout, as sign-off does, and aims at +20 ps (run record "Result-port
  hold at its cause").
* ``signoff run --only timing`` on the final database of ``rebuild_a`` (the
  ECO of commit f3d1b6a) passed its eight checks: worst hold +0.0263 ns at
  ``res_d[2]``, fast corner, in ``func`` and in ``bist``, setup +0.289 ns,
  port skew 0.630 ns, clock slew 123 ps. The other checks of sign-off were
  not run on it.
* The Liberty views and the pad order of ``rebuild_a`` were committed.
  Those of ``rebuild_d`` replace them (f4cabe9).

2.2 Builds
----------

The release run of commit 3e478a9 (run ``rebuild_c``, from 19:28 on
2026-12-21) built the databases of ``rebuild_a`` through placement, and then
another clock tree database from the same placed one. It held the same
cells in the same places, with the eight clock pins of one net of the link
capture tree in another order. Detailed routing and the ECO took another
course from there, so the committed views, those of ``rebuild_a``, could not
match. The run was stopped in its third ECO round, with no verdict. The link
capture tree took its registers in the order of the session's handles,
which follow the addresses of the session and changed with the checkout's
path. Since commit ec2d397 it takes them, and removes the old nets, in the
order of their names. ``scripts/cts_repeat.sh`` runs the clock tree stage
in two checkouts at different paths. It failed on 3e478a9 and passed on
ec2d397 (run record "Repeatable build from an empty folder", section 7).

Run ``rebuild_d``, ``make signoff NUM_CORES=8`` on a clean clone of ec2d397
with an empty build folder (from 20:58, the first hours beside
``rebuild_c``), built the flow to the GDS and the views. The committed views
and the pad order are its own (commit f4cabe9). Its ECO's port pass read the
worst result-port hold on the extracted layout at +0.0223 ns (``res_d[1]``)
after three cells ahead of pads were stepped up. Its sign-off step (20:58 to
02:10 for the whole ``make signoff``) gave SIGNOFF FAIL with ``rebuilt``
alone failed, as it had to, since its checkout held the views of
``rebuild_a``, and ``routing:top_layer`` open on its ``tool:`` row. 28 checks
passed, among them ``slack`` (worst hold +0.0223 ns at the fast corner in
``func`` and ``bist``, setup +0.221 ns), ``drc``, ``lvs`` (27 of 27) and
``record``. ``lock`` was not applicable in that clone. Its power was
64.23 mW (clock 14.28 mW), IR drop 0.41%, port skew 0.613 ns and clock slew
129 ps. The project's own checks after sign-off passed (8 of the 9 steps of
``make signoff``, the sign-off step failed).

A second build of ec2d397 at another path (``rebuild_e``) gave the same
databases through its second ECO round, byte for byte, but for the
global-route database, which differs in 692 bytes with the same DEF and
route guides (run record "Repeatable build from an empty folder",
section 8). The release run of e16eafd, which holds these views, is release
1.0.1 (section 3).

3 Release 1.0.1
===============

Release 1.0.1 is commit e16eafd, built from nothing but its commit. On a
clean clone of e16eafd, with an empty ``build/`` folder (a plain folder, no
link to a cache) and the specification's lock beside it,
``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` ran once, whole, from 13:18
to 15:27 on 2026-12-22 (run ``release_1_0_1``, 2 h 9 min)::

    SIGNOFF OPEN scs_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record
    ...
    9 passed, 0 failed

``scripts/top_layer_check.py`` found none of the router's 39,828 signal
nets above Metal5. Every other check of the command passed, ``rebuilt``
(the committed views equal those built), ``lock``, DRC and LVS included,
and so did all nine steps of ``make signoff``.

The worst hold of the chip is +0.0223 ns, at the result pin ``res_d[1]`` at
the fast corner in ``func`` and ``bist``. Setup is met by +0.221 ns. The run
built the same databases as ``rebuild_d``, the build of ec2d397 from an
empty folder whose views the release commit holds, byte for byte from
synthesis to the final database, and the same views and GDS (run record
"Repeatable build from an empty folder", section 9). ``runs/signoff.csv``
was written by this run. ``record`` is not applicable in a run that writes
the figures instead of comparing them.

A first release run of e16eafd, started at 02:29 the same day on another
machine, was cut off in its sign-off step when that machine was shut down.
Its results are lost, and the run above was made again from the start.

4 From release 1.0.1 to release 1.1
===================================

The runs and changes below led from release 1.0.1 to release 1.1. Each is
recorded in the run record "Power recovery".

* Run ``split_1_0_1``, ``make signoff`` on a clean clone of c82af3d with an
  empty build folder, rebuilt release 1.0.1 (every database but the
  global-route one with the SHA-1 of ``release_1_0_1``) and split its power
  by part (``make power-split``). Clock power was 14.28 mW, 12.25 mW of it
  in 940 tree buffers that were all ``sg13g2_buf_16``, leaves with 36 fF of
  load included. The 227 dummy loads drew 0.44 mW, and the cells that fix
  hold 0.572 mW, three quarters of it in 135 clock delay cells. Every SRAM
  was enabled for the accesses that the function asks and no more.
* The tree stage sizes every buffer of the register tree to its loads
  (``flow/tcl/clock_resize.tcl``), by depth and then by name, before the
  balance pass and before the SRAM taps are aimed, and builds the tree
  without dummy loads. Scratch runs of the tree stage (``exp0`` to
  ``exp2``) took the clock tree from 48,102 to 13,873 um2 and its estimated
  power from 14.65 to 7.18 mW, with typical clock slew 117 ps at register
  pins.
* The ECO steps a clock buffer one size up where its routed load sees more
  than the slew aim, and reads the parasitics again after a resize or a
  split. It runs the resizer's power recovery in its first round and
  repairs setup to 0.22 ns at once. Hold repair aims at 0.05 ns, from the
  correlation of its readings with sign-off's by endpoint group (``make
  hold-correlation``: within 0.1 ps on one database, and up to 29 ps lost
  at SRAM inputs between the last round and the final layout), and keeps
  setup at 0.22 ns.
* Attempt 1 (``recovery_a``, 24d98d1, sign-off stopped by hand before DRC
  and LVS) gave clock power 7.74 mW and power 57.49 mW, but setup
  +0.149 ns, below the floor of +0.200 ns, through a hold delay cell with no
  setup margin, and cells that fix hold 0.660 mW.
* Attempt 2 (``recovery_b``): a first build was lost with its machine. The
  build of e90a649 from an empty folder failed the kit's density rule
  MFil.h in one window over the spine (Metal3 24.935% against 25%).
  ``scripts/gds_finish.py`` now adds 2 um Metal3 filler squares over the
  standard cells (c4dd883, 25.04% in that window). Its sign-off met the
  four goals of release 1.1 (clock power 6.97 mW, power 56.67 mW, hold
  +0.0394 ns, setup +0.309 ns). ``rebuilt`` and ``record`` failed, as they
  had to, on the views and figures of release 1.0.1. Its final report found
  31 clock gates "not taking scan_en": the power recovery had swapped a
  repair buffer of the ``scan_en`` tree for a delay gate, which the trace
  did not follow. It follows the kit's delay gates now, and ``make
  probe-scan-enable`` shows it failing on an inverted test pin (a3c2c22).
  Its views and pad order are committed (caf96b3).
* The first release run of 1.1, on a clean clone of a3c2c22
  (``release_1_1``, 03:28 to 05:57 on 2026-12-23), built the same databases
  as ``recovery_b`` and gave SIGNOFF FAIL. ``rebuilt`` failed on the order
  of the Liberty timing groups alone (same values, but OpenROAD's
  ``write_timing_model`` orders them differently from one session to the
  next), and ``routing`` was open on its ``tool:`` row.
  ``scripts/liberty_order.py`` puts each pin's groups in one order
  (8c9dfe6). The release run of 083e3db, which holds the ordered views
  (``rerun_1_1``, 06:31 to 08:45), built the same databases again and gave
  SIGNOFF OPEN (29 passed, ``routing`` open on its ``tool:`` row, and 8 of
  the 9 steps of ``make signoff``, the final report failing on its outline
  proposal). Attempt 2 thus rebuilds from its commit, but its cells that
  fix hold cost 0.651 mW against 0.572 mW, because 239 of its 257 balance
  delay cells were 2x buffers (0.477 mW).
* Attempt 3 (``recovery_c``, a clean clone of 285718d, 06:40 to 08:57,
  beside ``rerun_1_1``): the balance pass takes a 1x buffer as its short
  delay step. The kit's Liberty gives it nearly the delay of a 2x buffer at
  these loads for 58% of its internal energy. The pass put in 213 delay
  cells (0.346 mW) in place of 257 (0.532 mW). The hold repair cells rose
  from 789 to 1,029 (0.128 mW), and the cells that fix hold cost 0.483 mW.
  Its sign-off met every target of release 1.1 (clock power 6.81 mW, power
  56.55 mW, hold +0.0464 ns, setup +0.523 ns) and failed ``rebuilt``, as it
  had to, on the Liberty views of ``recovery_b`` in its checkout. Its views
  and pad order are committed (5a4b611). Commit 764ea7e after it changes
  one comment of the flow, and the release run of 764ea7e is release 1.1
  (section 5).

5 Release 1.1
=============

5.1 Release run
---------------

Release 1.1 recovers power at the function, speed, outline and pads of
release 1.0.1 (specification, section 13, and run record "Power
recovery"). It is commit 764ea7e, built from nothing but its commit. On a
clean clone of 764ea7e with an empty ``build/`` folder (a plain folder, no
link to a cache) and the specification's lock beside it,
``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` ran once, whole, from 10:36 to
13:05 on 2026-12-23 (run ``release_1_1c``, 2 h 29 min)::

    SIGNOFF OPEN scs_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record
    ...
    8 passed, 1 failed

Release 1.1 is not signed off. The one open item of the sign-off command is
``routing:top_layer``, on its ``tool:`` row. ``rebuilt`` passed, so the
views that the run built equal the committed ones. Of the nine steps of
``make signoff``, eight passed and the final report failed on its outline
proposal (section 5.5).

5.2 Cut-off run and the release run's databases
-----------------------------------------------

A first release run of 5a4b611 (``release_1_1b``) was cut off in its ECO
stage when its machine was shut down. ``release_1_1c`` ran on a new machine
of the same kind.

The databases in ``release_1_1c``'s build folder, and the checksum column of
its own flow log (the flow's elapsed-time table prints the first 20 hex
digits of each stage database's SHA-1), are those of ``recovery_c`` and of
the tree-stage rerun of 764ea7e:

=================  ============
Stage database     SHA-1
=================  ============
``1_synth.odb``    b13858d99fd3
``3_place.odb``    6a6d8a86a201
``4_1_cts.odb``    4343371d0c75
``5_1_grt.odb``    fdce6a3f4801
``5_route.odb``    7af98ad50e42
``6_final.odb``    38af5690b97b
=================  ============

The checksums recorded earlier for it (``4_1_cts.odb`` cef0f505e320,
``5_route.odb`` 808ed917fd14, ``6_final.odb`` 77f8e9c0e613) are those of no
file in its build folder, and where they came from was not found.
``release_1_1c`` did not part from the earlier machine's builds, and the
records were wrong. Every figure of its sign-off, its views, its power
split and its scan simulations equal those of ``recovery_c``.

5.3 Targets of release 1.1
--------------------------

The targets of release 1.1 are compared with release 1.0.1 below (same
workload, mode and corner, run ``release_1_1c`` against ``release_1_0_1``).

==================================================  =============  ============================  ===================================
Target of release 1.1                               Release 1.0.1  Release 1.1                   Verdict
==================================================  =============  ============================  ===================================
Clock power (``clock_power_mw``), at most 9.0 mW    14.28 mW       6.81 mW                       met
Power at the aligned close (``power_mw``, SRAM      64.23 mW       56.55 mW                      met
accesses counted), at most 58.0 mW
Worst hold, every mode and corner, at least         +0.0223 ns     +0.0464 ns (``res_valid``,    met
+0.020 ns                                                          fast)
Worst setup, ``func`` and ``bist``, slow corner,    +0.221 ns      +0.523 ns                     met
at least +0.200 ns
Power of the cells that fix hold, lower than 1.0.1  0.572 mW       0.483 mW                      met
Everything else in the target table                 as in the      as in the README's target     met, but for the final report's
                                                    table          table                         outline proposal (section 5.5)
==================================================  =============  ============================  ===================================

5.4 Results against every target
--------------------------------

The RTL is frozen (commit 79b3b4c, with the two changes for the ``rtl``
check listed in the specification), and the outline is frozen at
2,680 um x 2,933.28 um. The table below gives each target of the
specification beside the results of release 1.1 (run ``release_1_1c``) and
of release 1.0.1 (run ``release_1_0_1``, the same command on e16eafd). Rows
that name another run say so. The last five rows are the power targets of
release 1.1 (specification, section 13). The figures of release 1.0 are in
the run record "Release run of the closure changes", and they are the
cached database's.

+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Target                         | Specification            | Release 1.1                                  | Release 1.0.1                                | Run (1.1)                        |
+================================+==========================+==============================================+==============================================+==================================+
| Setup, ``func`` and ``bist``,  | slack >= 0 at 8.51 ns    | met, worst +0.523 ns (``u_acc4`` ``sum`` to  | met, worst +0.221 ns (``u_acc2`` ``sum`` to  | ``release_1_1c``                 |
| slow corner, 5% OCV            |                          | ``best_value``)                              | ``best_value``)                              |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Hold, every mode, all corners  | slack >= 0               | met, worst +0.0464 ns at ``res_valid`` at    | met, worst +0.0223 ns at ``res_d[1]`` at the | ``release_1_1c``                 |
|                                |                          | the fast corner, after the 50 ps hold        | fast corner, after the 50 ps hold            |                                  |
|                                |                          | uncertainty; inside the core +0.0508 ns      | uncertainty; inside the core +0.056 ns       |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Hold, ``shift``                | slack >= 0               | met, worst +0.0509 ns at the fast corner     | met, worst +0.056 ns at the fast corner      | ``release_1_1c``                 |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Setup, ``shift`` at 25 MHz     | slack >= 0               | met, +2.79 ns                                | met, +2.79 ns                                | ``release_1_1c``                 |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Port skew, ``func`` (link      | <= 0.6 ns                | 0.120 ns                                     | 0.327 ns                                     | ``release_1_1c``                 |
| registers)                     |                          |                                              |                                              |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Port skew, ``shift`` (every    | <= 1.2 ns                | 0.507 ns                                     | 0.613 ns                                     | ``release_1_1c``                 |
| port register on ``clk``)      |                          |                                              |                                              |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Clock slew at register pins,   | <= 150 ps                | 128 ps                                       | 129 ps                                       | ``release_1_1c``                 |
| typical                        |                          |                                              |                                              |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Slew, capacitance and fanout   | Liberty and SDC limits   | no miss                                      | no miss                                      | ``release_1_1c``                 |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Signal layers                  | Metal1 to Metal5         | router's wires on Metal2 to Metal5; the 30   | router's wires on Metal2 to Metal5; the 30   | ``release_1_1c``,                |
|                                |                          | port connections on the bond pads are on     | port connections on the bond pads are on     | ``scripts/top_layer_check.py``   |
|                                |                          | TopMetal2                                    | TopMetal2                                    |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Power, aligned close, slow     | recorded                 | 56.55 mW: 39.72 mW of core with the SRAM     | 64.23 mW: 47.41 mW of core with the SRAM     | ``release_1_1c``                 |
| corner                         |                          | accesses counted (12.54 mW of it as          | accesses counted (12.54 mW of it as          |                                  |
|                                |                          | ``power.macro_mw``) and 16.83 mW in the      | ``power.macro_mw``) and 16.83 mW in the      |                                  |
|                                |                          | pads; clock power 6.81 mW                    | pads; clock power 14.28 mW                   |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Static IR drop at the          | <= 1.6% (2% at 1.25      | VDD 0.35% (3.73 mV), VSS 0.29% (3.09 mV);    | VDD 0.41% (4.39 mV), VSS 0.34% (3.67 mV); a  | ``release_1_1c``                 |
| aligned-close power            | times)                   | 0.43% and 0.36% at 1.25 times                | static drop scales with the current, so      |                                  |
|                                |                          |                                              | 0.51% and 0.42% at 1.25 times                |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Electromigration               | < 70% of the LEF DC      | pass: worst 32.2% (VDD Metal1 rail), SRAMs   | pass: worst 39.0% (VDD Metal1 rail), SRAMs   | ``release_1_1c``,                |
|                                | limit at 1.25 times      | at their counted power                       | at their counted power                       | ``scripts/em_check.py``          |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| BIST power, four groups of     | below the aligned close  | 44.80 mW with the SRAM accesses counted      | 49.77 mW with the SRAM accesses counted      | ``release_1_1c``,                |
| three macros                   |                          | (30.10 mW as sign-off prices them), against  | (35.07 mW as sign-off prices them), against  | ``scripts/bist_power.sh``        |
|                                |                          | 56.55 mW                                     | 64.23 mW                                     |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Aligned-close deadline, last   | <= 25,000 ns             | 20,578 ns (L1), 10,579 ns (L5)               | 20,578 ns (L1), 10,579 ns (L5)               | bench ``test=aligned_close``,    |
| result after last subsum       |                          |                                              |                                              | ``test=aligned_close_l5``        |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Closing latency, FIFO read to  | <= 20 cycles             | 18 (L1), 16 (L5); RTL assertion holds in     | 18 (L1), 16 (L5); RTL assertion holds in     | bench, all runs                  |
| result queue                   |                          | every bench run                              | every bench run                              |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Access in the first cycle      | refused in reset, taken  | refused up to the first ``lnk_clk`` edge,    | refused up to the first ``lnk_clk`` edge,    | bench ``test=reset_*``           |
| after each reset               | after                    | taken from the second, at every release      | taken from the second, at every release      |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Size                           | about 30,000 cells       | 29,554 cells (sign-off ``size``)             | 29,554 cells (sign-off ``size``); 29,624     | ``release_1_1c``                 |
|                                |                          |                                              | logic cells at the first synthesis           |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Core utilization               | 53% (51% to 55%)         | 51.9% (575,949 um2 of cells and 1,669,226    | 52.6% (607,900 um2 of cells and 1,669,226    | ``release_1_1c``, ``make         |
|                                |                          | um2 of macros)                               | um2 of macros)                               | final-report``                   |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Outline                        | 2,680 um x 2,933.28 um   | applied; the final report's core for 53%     | applied                                      | ``release_1_1c``                 |
|                                |                          | would leave 175.7 um under the macro         |                                              |                                  |
|                                |                          | columns, against 180 um (listed miss)        |                                              |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| DRC and LVS                    | clean                    | pass: the kit's main and density rules give  | pass: the kit's main and density rules give  | ``release_1_1c``                 |
|                                |                          | no counted marker (the extra rule parts were | no counted marker (the extra rule parts were |                                  |
|                                |                          | left out, section 5.5); LVS 27 of 27         | left out, section 5.5); LVS 27 of 27         |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Density with fill              | the kit's rules          | pass: Metal2 36.91%, every layer within its  | pass: Metal2 36.88%, every layer within its  | ``release_1_1c``,                |
|                                |                          | bounds; Metal3 25.09% in the window at (800, | bounds                                       | ``scripts/density_check.sh``     |
|                                |                          | 1200) um, the thinnest of the 30 windows of  |                                              |                                  |
|                                |                          | 800 um at a 400 um step from the south-west  |                                              |                                  |
|                                |                          | corner, against 25%                          |                                              |                                  |
|                                |                          | (``scripts/density_windows.py``)             |                                              |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Scan shift, eight chains       | every bit through        | pass untimed (in ``make signoff``), and at   | pass untimed (in ``make signoff``), and at   | ``release_1_1c``                 |
|                                |                          | the slow and fast corners (``make scan-sim`` | the slow and fast corners (``make scan-sim`` |                                  |
|                                |                          | on the final database of ``release_1_1c``);  | on the final database of ``rebuild_d``, byte |                                  |
|                                |                          | ``res_d`` settles at most 10.176 ns (slow)   | for byte that of ``release_1_0_1``);         |                                  |
|                                |                          | and 4.189 ns (fast) after ``clk``            | ``res_d`` settles at most 9.385 ns (slow)    |                                  |
|                                |                          |                                              | and 4.030 ns (fast) after ``clk``            |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Memory BIST on the final       | all twelve macros pass,  | pass at the slow and fast corners; a stuck   | pass at the slow and fast corners; a stuck   | ``release_1_1c``                 |
| netlist                        | a fault is reported on   | read bit of ``u_acc2`` flags ``u_acc2``      | read bit of ``u_acc2`` flags ``u_acc2``      |                                  |
|                                | its macro                | alone                                        | alone                                        |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Testbench coverage             | 90% lines and branches   | pass: 99.5% of lines, 99.1% of branches      | pass: 99.5% of lines, 99.1% of branches      | ``release_1_1c``                 |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Mutants caught                 | 26 of 30, 14 of 20       | 28 of 30 (one more equivalent), 19 of 20     | 28 of 30 (one more equivalent), 19 of 20     | ``release_1_1c``                 |
|                                | control                  | control; the survivors are first stages of   | control; the survivors are first stages of   |                                  |
|                                |                          | synchronizers                                | synchronizers                                |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Netlist against RTL (``rtl``)  | proved equal             | pass: 3,722 of 3,728 registers' next states  | pass: 14,364 of 14,370 compare points        | ``release_1_1c``                 |
|                                |                          | proved, the other 6 over 64 random runs of   | proved, 6 over 20,000 random cycles          |                                  |
|                                |                          | 20,000 cycles (``u_sign_gen`` counters)      | (``u_sign_gen`` counters)                    |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Clock power                    | at most 9.0 mW           | met, 6.81 mW                                 | 14.28 mW                                     | ``release_1_1c``                 |
| (``clock_power_mw``), release  |                          |                                              |                                              |                                  |
| 1.1                            |                          |                                              |                                              |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Power at the aligned close     | at most 58.0 mW          | met, 56.55 mW                                | 64.23 mW                                     | ``release_1_1c``                 |
| (``power_mw``), release 1.1    |                          |                                              |                                              |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Worst hold, release 1.1        | at least +0.020 ns       | met, +0.0464 ns                              | +0.0223 ns                                   | ``release_1_1c``                 |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Worst setup, ``func`` and      | at least +0.200 ns       | met, +0.523 ns                               | +0.221 ns                                    | ``release_1_1c``                 |
| ``bist``, release 1.1          |                          |                                              |                                              |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+
| Power of the cells that fix    | recorded, lower than     | met, 0.483 mW (213 balance delay cells 0.346 | 0.572 mW                                     | ``release_1_1c``, ``make         |
| hold, release 1.1              | 1.0.1                    | mW, 2 link edge delay cells 0.002 mW, 1,029  |                                              | power-split``                    |
|                                |                          | hold repair cells 0.128 mW, 8 port hold      |                                              |                                  |
|                                |                          | cells 0.007 mW)                              |                                              |                                  |
+--------------------------------+--------------------------+----------------------------------------------+----------------------------------------------+----------------------------------+

5.5 Changes and the remaining miss
----------------------------------

The clock tree is sized to its loads. Of its 944 tree buffers 47 stay
``sg13g2_buf_16``, where release 1.0.1 had 940 at 16x, and the tree is
built without dummy loads. The tree buffers' power fell from 12.25 to
5.71 mW. The balance pass delays early clock branches with 1x buffers where
it used 2x buffers, and its 213 delay cells cost 0.346 mW against 0.437 mW
in release 1.0.1. The ECO's first round runs the resizer's power recovery
(866 cells a size down) and repairs setup at once to +0.22 ns. Hold repair
aims at 0.05 ns, from the correlation of the ECO's readings with sign-off's
by endpoint group, and keeps setup at 0.22 ns. No SRAM access is left to
stop, so the RTL and ``power.macro_mw`` are unchanged.

Every target of release 1.1 was met at the third attempt (``recovery_a``,
``recovery_b``, ``recovery_c``, section 4). One step of ``make signoff``
fails, as in the release run of attempt 2. The final report
(``make final-report``) sizes a core for 53% utilization from the cell
area, for comparison with the frozen outline, and fails where that core
would leave less than a channel under the macro columns: 175.7 um against
180 um, with 32,000 um2 less cell area than in release 1.0.1. The outline
is frozen by the specification and kept, and the layout's utilization is
51.9%, inside 51% to 55%. This is listed as a miss, and the check is kept
as it is.

The kit's extra DRC rule parts were not run on the release database. The
sign-off configuration leaves them out (``[decks] extra_rules = false``), as
sign-off does at a release of over 10,000 cells. On ``eco_closure`` parts 1,
2, 3 and 5 gave no marker after 30 to 60 minutes each. Parts 0 and 4 (part 4
holds the latch-up rules) had not ended after four hours on that GDS, and no
result of them exists.

5.6 Hand-off views and checksums
--------------------------------

The committed Liberty views are those of ``recovery_c`` (commit 5a4b611),
with each pin's timing groups put in order by ``scripts/liberty_order.py``.
The release run of 764ea7e built the same views, byte for byte, and passed
``rebuilt``. The LEF and SDC views are those of release 1.0.1, which every
build of 1.1 wrote again unchanged.

The checksums of every view, the GDS included, are checked from the
project's root with ``sha256sum -c build/views/SHA256SUMS``. For release 1.1
they are those of run ``release_1_1c``::

    677ba7ce5da5e469f24192c78b63fc7a0ae09d0be1235de8008230677f7e8035  build/gds/scs_chip.gds
    44c6ed8e03282d8fd70e9b14c4d01d5f69d55a937c364b289b5de4ce458f2917  build/views/scs_chip_slow_1p08V_125C.spef
    3475bac7f86b70d3582a881588d30c8d71a0c8b44d4ce8fbc7bf6ab355bd6442  build/views/scs_chip_typ_1p20V_25C.spef
    6b806968cc3cc462b9c2ac40bb26990620676ce72ab34ae28da16f38e694e4c3  build/views/scs_chip_fast_1p32V_m40C.spef
    8bab78356bbce5cd0d05f1ec29849ba6d4687f7bb09e3b588b30ece5f59aaeda  build/views/scs_chip_slow_1p08V_125C.lib
    1617e02d3619b9704430ac9046ed8536abff3643a8e5dcad90a68efede2c8919  build/views/scs_chip_typ_1p20V_25C.lib
    55fc6595875077d969d78b53577a3868796289b5de2a76c51e6f99e00a8e9e87  build/views/scs_chip_fast_1p32V_m40C.lib
    2d172ef92f2c08181f1554d533abaa82f40a8e287e5fc3dc464bcd5735e7b3ef  build/views/scs_chip_func.sdc
    04adbc2785eed79bd30172227ba9b9b2e9881a1e58aaeecd4f302facb7939c4a  build/views/scs_chip_shift.sdc
    19a0e38b332795c7e1b9ffeb19d3278a0313a735b88125928bbcbb470c2deb56  build/views/scs_chip_bist.sdc
    a96e8b4645dbc64142e5fddef0378d4c79f8f0f62b7d1785dc1c14af46cf134f  build/views/scs_chip.lef
    590f70ae932d185b788a39280e1c1f0a9a4873795ff55a04538bdfe3a6ed56c4  build/views/scs_chip.v
    c20a7741f28873610cd1a7125d8031fc0b13cf1c0783cb17e30b020c71d05b65  build/views/scs_chip.pg.v
    c066f57c0fbc2226272323d82d6f9910d9b6ac516e28e91bfe60b6b490434365  build/views/pad_order.rst

The GDS, the netlists and the SPEF are rebuilt by ``make gds`` and ``make
views``. A rebuild on another machine may differ in these checksums where
the tools write dates or orders of their own.

6 Build times
=============

The times of the builds from an empty folder at ``NUM_CORES=8`` are given
below.

==================  =======  ==========================================================
Run                 Release  Time
==================  =======  ==========================================================
``release_1_1c``    1.1      2 h 29 min for ``make signoff``, 1 h 47 min of it to the views
``release_1_1``     1.1      2 h 29 min for ``make signoff``
``recovery_c``      1.1      2 h 17 min to the end of its sign-off (step 1 of the release)
``release_1_0_1``   1.0.1    2 h 9 min for ``make signoff``
``rebuild_d``       1.0.1    4 h 1 min to the views (step 1 of the release), on another
                             machine, with other builds beside it for part of the time
``rebuild_1_0``     1.0      4 h 23 min for ``make signoff``
==================  =======  ==========================================================

Release 1.0 was not built from an empty folder for its release. Its stages
up to routing came from a cache (section 1).

7 Sources of the figures
========================

Every figure in this record comes from the run that names it. Those of
release 1.1 and of the hand-off checksums come from run ``release_1_1c``,
``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` on a clean clone of commit
764ea7e with an empty build folder. The scan simulations at the corners and
the power split were run on the final database of ``release_1_1c`` after
its sign-off. Those of release 1.0.1 come from run ``release_1_0_1``
(commit e16eafd). Those of section 4 come from runs ``split_1_0_1``
(c82af3d), ``exp0`` to ``exp2``, ``recovery_a`` (24d98d1), ``recovery_b``
(e90a649 and c4dd883), ``release_1_1`` (a3c2c22), ``rerun_1_1`` (083e3db)
and ``recovery_c`` (285718d). Those of section 2 come from ``rebuild_a``
(commit f3d1b6a) and its sign-off timing group, from ``rebuild_c`` (commit
3e478a9), ``rebuild_d`` (ec2d397) and ``rebuild_e`` (ec2d397). Those of
release 1.0 come from runs ``eco_release`` and ``rebuild_1_0``.
