===============
Jabiru-SCS runs
===============

Every run of the implementation flow that decided something has a row below
and a short record beside this file. Timing is in the ``func`` mode, setup at
the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns of setup
uncertainty, hold at the fast corner. Before the clock tree the clocks are
ideal, so hold misses at the macro inputs are expected there.

1 Run table
===========

The table below lists the runs in the order they were made. A dash means that
the stage did not produce the figure.

===================  ======================  ==========  ========  =============  ========  =====  ====================  ========
Run                  Stage reached           WNS (ns)    TNS (ns)  Hold WNS (ns)  Overflow  DRC    Area                  Commit
===================  ======================  ==========  ========  =============  ========  =====  ====================  ========
synth_h6             synthesis               \-          \-        \-             \-        \-     425,684 um2 logic     c1adbde
synth_h8             synthesis               \-          \-        \-             \-        \-     491,053 um2 logic     c1adbde
synth_h10            synthesis               \-          \-        \-             \-        \-     547,824 um2 logic     c1adbde
mouths_open          placement, trial GRT    +1.065      0         \-             0         \-     die 2,680 x 2,925.72  66a685a
mouths_blocked       placement, trial GRT    +1.037      0         \-             89        \-     die 2,680 x 2,925.72  66a685a
place_first          detailed placement      +1.073      0         -0.286         5         \-     die 2,680 x 2,846.34  e3ca67f
stitched_place       detailed placement      +1.065      0         -0.249         7         \-     die 2,680 x 2,846.34  6120ff4
cts_100              clock tree              +0.36       0         +0.03          \-        \-     cells 601,354 um2     6120ff4
groute_100           global route, stopped   \-          \-        \-             1,576     \-     \-                    6120ff4
cts_220              clock tree              +0.47       0         +0.03          \-        \-     cells 594,044 um2     6120ff4
groute_220           global route            -0.017      -0.017    -0.07          0         0 ant  cells 602,657 um2     6120ff4
route_220            detailed route, fill    \-          \-        \-             0         0      55% with macros       6120ff4
route_first          GDS, sign-off           -0.828      -9.575    -0.058         0         0      cells 615,595 um2     d35d5d7
eco_first            ECO, GDS, sign-off      -0.557      -3.145    met            0         0      cells 619,962 um2     d35d5d7
cts_frozen           clock tree              +0.052      0         +0.074         \-        \-     cells 588,061 um2     a573896
groute_frozen        global route            +0.016      0         \-             0         0 ant  cells 609,317 um2     a573896
route_frozen         detailed route, fill    \-          \-        \-             0         0      cells 610,444 um2     a573896
eco_frozen           ECO, GDS, sign-off      +0.159      0         -0.065 shift   0         0      cells 613,477 um2     a573896
cts_closure          clock tree              +0.05       0         +0.08          \-        \-     cells 579,414 um2     f1b143d
groute_closure       global route            0.00        0         \-             0         0 ant  cells 603,764 um2     f1b143d
route_closure        detailed route, fill    \-          \-        \-             0         0      cells 604,674 um2     f1b143d
eco_closure          ECO, GDS, sign-off      +0.238      0         -0.002 port    0         0      cells 605,906 um2     f1b143d
eco_release          ECO, GDS, sign-off      +0.236      0         +0.005         0         0      cells 606,202 um2     3558524
rebuild_1_0          empty build, sign-off   +0.352      0         -0.013 port    \-        \-     \-                    e7482a1
rebuild_a            empty build, ECO        +0.289      0         +0.026 port    \-        0      \-                    f3d1b6a
rebuild_b            empty build, ECO 1      \-          \-        \-             \-        0      \-                    560c2ef
rebuild_c            empty build, ECO 2      \-          \-        \-             \-        0      \-                    3e478a9
rebuild_d            empty build, sign-off   +0.221      0         +0.022 port    \-        0      \-                    ec2d397
rebuild_e            empty build, ECO 2      \-          \-        \-             \-        0      \-                    ec2d397
release_1_0_1        release, sign-off       +0.221      0         +0.022 port    \-        0      cells 607,900 um2     e16eafd
split_1_0_1          empty build, sign-off   +0.221      0         +0.022 port    \-        0      cells 607,900 um2     c82af3d
exp0                 clock tree              -0.017      \-        +0.080         \-        \-     clock 48,102 um2      c82af3d
exp1                 clock tree              +0.090      \-        +0.080         \-        \-     clock 16,516 um2      24d98d1
exp2                 clock tree              +0.086      \-        +0.076         \-        \-     clock 13,873 um2      77862f0
recovery_a           ECO, sign-off stopped   +0.149      0         +0.032 port    \-        \-     \-                    24d98d1
recovery_b           empty build, sign-off   +0.309      0         +0.039 port    \-        0      cells 573,437 um2     c4dd883
release_1_1          release, sign-off       +0.309      0         +0.039 port    \-        0      cells 573,437 um2     a3c2c22
rerun_1_1            release, sign-off       +0.309      0         +0.039 port    \-        0      cells 573,437 um2     083e3db
recovery_c           empty build, sign-off   +0.523      0         +0.046 port    \-        0      cells 575,949 um2     285718d
release_1_1c         release, sign-off       +0.523      0         +0.046 port    \-        0      cells 575,949 um2     764ea7e
ref_764              global route            +0.04       0         +0.080         0         \-     \-                    764ea7e
spare_a              empty build, sign-off   -0.587      -15.49    +0.028         \-        0      cells 591,320 um2     4e4a546
release_1_2a         release, stopped        \-          \-        \-             \-        \-     \-                    74e36b5
r11                  empty build, ECO        \-          \-        \-             \-        0      \-                    764ea7e
rel_a                release, stopped        \-          \-        \-             \-        \-     \-                    bf9e048
rel_b                release, sign-off       +0.091      0         +0.027 fast    \-        0      cells 576,469 um2     1fd57e6
groute_981           global route            +0.01       0         met            0         \-     \-                    981bfe6
rel_c                release, sign-off       +0.398      0         +0.021 port    \-        0      cells 571,844 um2     fb91191
rel_c2               sign-off on rel_c       +0.398      0         +0.021 port    \-        0      cells 571,844 um2     311be4d
rel_d                release, sign-off       +0.398      0         +0.021 port    \-        0      cells 571,844 um2     311be4d
rel_e                release, sign-off       +0.331      0         +0.002 macro   \-        0      cells 576,030 um2     a9f1977
trunk_a              detailed route          \-          \-        -0.024 macro   \-        0      \-                    0fd1885
rel_f                release, stopped        \-          \-        \-             \-        \-     \-                    0fd1885
trunk_b              ECO, sign-off running   +0.229      0         +0.055 macro   \-        0      cells 577,077 um2     75604be
===================  ======================  ==========  ========  =============  ========  =====  ====================  ========

The area column gives the synthesized logic area for synthesis runs, the die
for placed runs and the standard-cell area after the clock tree. Runs ending in
``_100`` used the channels of about 100 um of the plan, those ending in
``_220`` a scratch copy of the floorplan with 220 um channels, which the
committed floorplan has since taken over. The ``route_220`` database carries a
clock tree built with a 200 um buffer distance, whose root nets broke the
fanout limit of 8, and its timing was not extracted, so it is no candidate for
sign-off. The DRC column of ``groute_220`` counts antenna violations after
repair, and that of ``route_220`` the router's own violations. The placed runs had a core utilization of 52.9% (cells and
macros over the core). The synthesis runs differ only in H and are recorded in
"Cell count at the first synthesis against H". The two ``mouths_`` runs are
recorded in "Soft blockages at the channel mouths", and ``place_first`` in
"First placed run of the chip". From ``route_first`` on, the timing figures are the
sign-off command's, on extracted parasitics, and the DRC column counts the
router's violations. The ``_frozen`` runs are on the frozen outline of
2,680 um x 2,933.28 um and are recorded in "First run at the frozen outline".
Their clock-tree and global-route figures are the flow's, on estimates fitted
to the kit's extraction (``flow/tcl/rc.tcl``), and their cell areas are the
flow's design area less the macros. The ``_closure`` runs add the rebuilt
clock structure and the ECO changes of commit f1b143d and are recorded in
"Closure run with the rebuilt clock structure". ``eco_release`` is the ECO
of commit 3558524 on the routed database of ``route_closure``, judged by the
release run of ``make signoff`` on commit 6f43b98, and is recorded in
"Release run of the closure changes". Its stages up to the routed database
came from the cache. ``rebuild_1_0`` is ``make signoff`` on a clean clone of
e7482a1 with an empty build folder; it gave another database and SIGNOFF
FAIL, and is recorded in the correction of that record.
``rebuild_a`` and ``rebuild_b`` are two builds from empty folders, side by
side, of the flow with the stage keys of commit 7057dc8: ``rebuild_a``
through the ECO with the result-port trim pass of f3d1b6a, judged by
``signoff run --only timing`` alone (DRC, LVS and the rest not run), and
``rebuild_b`` through the first ECO round, stopped there. They are
recorded in "Repeatable build from an empty folder" and "Result-port hold
at its cause". ``rebuild_c`` is the release run of 3e478a9 (``make
signoff`` on a clean clone with an empty build folder): its clock tree
database differed from that of ``rebuild_a``, and it was stopped in its
third ECO round with no verdict (section 7 of "Repeatable build from an
empty folder"). ``rebuild_d`` is ``make signoff`` on a clean clone of
ec2d397 with an empty build folder, whose views are committed (f4cabe9); its
sign-off gave SIGNOFF FAIL on ``rebuilt`` alone, since its checkout held the
views of ``rebuild_a``. ``rebuild_e`` is a
second build of ec2d397 at another path, compared through its second ECO
round in section 8 of that record. ``release_1_0_1`` is the release run of
release 1.0.1, ``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` on a clean
clone of e16eafd with an empty build folder, recorded in section 9 of that
record; its cell area is sign-off's.
``split_1_0_1`` is ``make signoff`` on a clean clone of c82af3d (the
records of release 1.0.1) with an empty build folder, run to split the
power of release 1.0.1; ``exp0`` to ``exp2`` are scratch runs of the tree
stage alone on its placement, with the flow's estimated parasitics, whose
setup and hold are the flow's after the repair that follows the tree and
whose area is that of the clock tree cells; their commit is the one whose
tree stage builds the same database. ``recovery_a`` and ``recovery_b`` are
the first two attempts of the power recovery and ``release_1_1`` the first
release run of release 1.1, whose verdict was SIGNOFF FAIL on ``rebuilt``
(the order of the Liberty timing groups). ``rerun_1_1`` is the release run
of 083e3db, which holds those views in order, and gave SIGNOFF OPEN.
``recovery_c`` is the third attempt (1x buffers as the balance pass's short
delay cells), built on a clean clone of 285718d with an empty build folder;
its views are committed in 5a4b611. ``release_1_1b``, a release run of
5a4b611, was cut off in its ECO stage by a machine shutdown;
``release_1_1c``, the release run of 764ea7e, is release 1.1. All of these are recorded in "Power recovery".
``ref_764`` rebuilt 764ea7e to the global route on the machine of the
release 1.2 runs, as their reference; its WNS and hold are the flow's, on
estimated parasitics. ``spare_a`` is the first build with spare cells
(4e4a546, from an empty folder, views committed in 74e36b5), judged by the
sign-off command alone; ``release_1_2a``, the release run of 74e36b5, was
stopped in its global route once ``spare_a`` had failed on setup. All
three are recorded in "Spare cells".
``r11`` rebuilt 764ea7e through its ECO from an empty folder, as the reset
sweep's release 1.1, and wrote the databases of ``release_1_1c`` byte for
byte. ``rel_a`` and ``rel_b`` are release runs of the repaired queue resets
(bf9e048 stopped at the scan stitch, 1fd57e6 gave SIGNOFF FAIL on crossings,
capacitance, the setup goal and the uncommitted views), and
``groute_981`` built 981bfe6 to the global route, with the flow's estimated
timing; all three are recorded in "Queue resets laid out again".
``rel_c`` is the release run of fb91191 (SIGNOFF FAIL on the pin mask's
crossing entry and the uncommitted views), ``rel_c2`` ran ``make signoff``
of 311be4d, which commits its views, in the build folder of ``rel_c``, and
``rel_d``, the release run of 311be4d, is release 1.1.1; all three are in the
same record.
``rel_e`` is ``make signoff`` of a9f1977, with the core ring 5 um apart,
on a clean clone with an empty build folder; it gave SIGNOFF FAIL on the
hold goal and the uncommitted views, and is recorded in "Core ring spacing".
``trunk_a`` and ``trunk_b`` built two forms of the SRAM clock trunk from the
placement of ``rel_e`` in its build folder: feed buffers beside one trunk
per macro column (0fd1885, to the routed database) and the chain up the
spine (eb1b02f, then 75604be for the ECO, ``make signoff``). Their hold
figures are the worst macro input hold at the fast corner on the routed
database before the ECO, extracted as the ECO extracts it, and the setup
figure of ``trunk_b`` is the ECO's first round's own reading. ``rel_f``, the
release run of 0fd1885, was stopped in its first ECO round. All three are
recorded in "SRAM clock trunk".

2 Records
=========

The records beside this file are listed below.

==========================  ===========================================
File                        Title
==========================  ===========================================
``cell_count.rst``          Cell count at the first synthesis against H
``channel_mouths.rst``      Soft blockages at the channel mouths
``place_first.rst``         First placed run of the chip
``bench_quality.rst``       Testbench coverage and surviving mutants
``scan_chains.rst``         Scan chains stitched by place
``clock_tree_first.rst``    First clock trees and SRAM clock taps
``global_route_first.rst``  First global routes and the channel height
``route_first.rst``         First routed run and its sign-off
``eco_first.rst``           ECO on the first routed database
``correlation.rst``         Timing correlation between flow and sign-off
``route_frozen.rst``        First run at the frozen outline
``power_integrity.rst``     Power integrity at the aligned close
``netlist_sims.rst``        Scan and memory BIST simulations of eco_first
``clock_tree_closure.rst``  Clock structure at the tree stage
``route_closure.rst``       Closure run with the rebuilt clock structure
``route_release.rst``       Release run of the closure changes
``rebuild.rst``             Repeatable build from an empty folder
``port_hold.rst``           Result-port hold at its cause
``power_recovery.rst``      Power recovery
``releases.rst``            Releases
``spare_cells.rst``         Spare cells
``reset_sweep.rst``         Reset writes swept across clock edges
``queue_reset.rst``         Queue resets laid out again
``ring_spacing.rst``        Core ring spacing
``sram_clock_trunk.rst``    SRAM clock trunk
==========================  ===========================================

The layout pictures ``place_first.png`` and ``place_first_small.png`` are
written by ``flow/tcl/place_report.tcl`` in ``make place``; the small one is
the same picture scaled to 560 pixels wide with ImageMagick (``convert -resize``).
``route_eco.png`` is written by ``flow/tcl/route_report.tcl`` in
``make route-picture``, and ``route_eco_small.png`` is scaled from it in the
same way.
``route_release.png`` was written by the same script, run through the
flow's ``run`` target on the ECO variant (what ``make route-picture`` runs),
and ``route_release_small.png`` is scaled from it in the same way. The drop
maps ``route_release_drop_vdd.png`` and ``route_release_drop_vss.png`` were
written by ``scripts/drop_map.py`` from the ``ir`` files of the release run.
``route_release_101.png``, ``route_release_101_small.png``,
``route_release_101_drop_vdd.png`` and ``route_release_101_drop_vss.png``
were written in the same ways: the two layout pictures from the final
database of ``rebuild_d``, which is that of ``release_1_0_1`` byte for byte
(c79762c02624), and the drop maps from the ``ir`` files of
``release_1_0_1``.
``clock_tree_release_11.png`` is the flow's picture of the ``clk`` tree of
the final database of ``release_1_1`` (``cts_clk.webp.png`` of the ECO
variant's reports), and ``route_release_11.png`` and
``route_release_11_small.png`` are its routed layout from ``make
route-picture``, scaled as above; ``route_release_11_drop_vdd.png`` and
``route_release_11_drop_vss.png`` were written by ``scripts/drop_map.py``
from the ``ir`` files of ``release_1_1``.
``clock_tree_release_11c.png``, ``route_release_11c.png``,
``route_release_11c_small.png``, ``route_release_11c_drop_vdd.png`` and
``route_release_11c_drop_vss.png`` were written in the same ways from the
final database and the ``ir`` files of ``release_1_1c``, the release run of
release 1.1.
``route_release_111.png``, ``route_release_111_small.png``,
``route_release_111_drop_vdd.png`` and ``route_release_111_drop_vss.png``
were written in the same ways from the final database and the ``ir`` files
of ``rel_c`` (``make route-picture`` after its sign-off, on 311be4d). That
database is the one that ``rel_d``, release 1.1.1, rebuilt.
