=================
Core ring spacing
=================

The core ring has two lines on each edge, VDD outside and VSS inside, each
10 um wide. On the south and north edges both lines are TopMetal2. In release
1.1.1 they lay 3 um apart, which breaks the kit's recommended rule TM2.bR: a
TopMetal2 line wider than 5 um must keep 5 um to its neighbour over a parallel
run of more than 50 um. This record gives the cause, the fix and the run that
checks it.

1 Finding
=========

The GDS of commit 919ddda (release 1.1.1) breaks rule TM2.bR in two places,
one along each TopMetal2 edge of the ring::

    scs_chip:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run
    of more than 50.0 um, is 5.0 um' at (1339.92, 347.38) in scs_chip, (1339.92, 2585.90) in scs_chip

Each place is the 3 um gap between the two lines along the whole 1,987.84 um
run of the inner line, named by its centre. The check of section 4 gives the
same two places on the rings of 1.1.1 alone
(``tests/cases/topmetal2/ring_1_1_1.txt``). The GDS of 919ddda itself was not
built again. The TopMetal1 edges of the ring have no such rule.

2 Cause
=======

``flow/tcl/pdn.tcl`` gave the ring ``-spacings 3.0``, which meets TM2.b (2 um)
and no more. Sign-off's DRC did not mark it, and the kit's KLayout deck would
not mark it either. Its TM2.bR is a separation check of TopMetal2 against the
wide part of TopMetal2, and KLayout 0.30.8 returns no pair for two 10 um lines
3 um apart. The kit's runner, ``run_drc.py --table=topmetal2`` with the
recommended rules on, was run on the rings of 1.1.1 alone (the case
``tests/cases/topmetal2/ring_1_1_1.txt``)::

    RECOMMENDED enabled: true
    Executing rule TM2.bR
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The kit's Magic rules hold TM2.bR as a wide-spacing rule (``widespacing allm7
5005 50005 allm7,*obsm7 5000``), and Magic marks the same geometry.

3 Fix
=====

The ring lines are now 5.0 um apart. The inner line keeps its place 4 um
outside the core, and the outer one moves out by 2 um, to 29 um outside the
core. The table below gives the TopMetal2 lines of the south edge (um).

===========  ========================  ========================
Line         Release 1.1.1             Now
===========  ========================  ========================
VSS, inner   y 348.88 to 358.88        y 348.88 to 358.88
VDD, outer   y 335.88 to 345.88        y 333.88 to 343.88
Space        3.0                       5.0
===========  ========================  ========================

The core straps are unchanged, and the straps from the ring to the VDD
supply pads end on the moved line.

4 Check
=======

``scripts/topmetal2_check.py`` runs the kit's Magic rules, style
``drc(full)``, on the drawn TopMetal2 of the finished GDS, flattened into one
cell with the Passiv and dfpad shapes, so that Magic takes the bond pads as
pads. The rules that apply are TM2.a, TM2.b, TM2.bR, the slot rule Slt.c,
the pad's Pas.c and the angle rule. The check is a step of ``make signoff``
(``topmetal2``). Its tests (``tests/test_topmetal2_check.py``, in ``make
ci``) build small layouts from ``tests/cases/topmetal2``. It fails on the
rings of 1.1.1 at the two places of section 1, on two straps 1.5 um apart
and on 80 um of TopMetal2 without a pad opening (Slt.c). It passes on the
rings 5 um apart, on 10 um lines 3 um apart over only 40 um, on 4 um straps
2 um apart and on a bond pad with its opening. A layout without TopMetal2, a
missing file and a run folder that holds other files fail as well.

The first form of the check (commit a9f1977) took TopMetal2 alone. On the
GDS of ``rel_e`` it marked all 48 bond pads with Slt.c (TopMetal2 wider than
30 um without slots, pads excepted), because without the opening Magic does
not know a pad. The pad layers were added in the next commit.

5 Release run
=============

Run ``rel_e`` ran ``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` on a clean
clone of a9f1977, with an empty build folder of its own (a link to an empty
folder beside the clone) and the specification's lock beside it, from 00:32
to 05:52 on 2026-12-26 (5 h 19 min, about twice the time of ``rel_d`` on
the machine of release 1.1.1). Of the twelve steps of ``make signoff`` nine
passed, and ``signoff``, ``final_layout`` and ``topmetal2`` failed. Sign-off
gave SIGNOFF FAIL::

    SIGNOFF FAIL scs_chip (not signed off): 27 passed; failed: rebuilt, goals; open: routing; not applicable: frozen, levels, faults, record

``rebuilt`` failed because a9f1977 held the Liberty views of release 1.1.1.
The new layout's port timing differs, and its Liberty views are committed in
2d1da89. ``signoff run --only rebuilt,lock`` on a clone of 2d1da89 with the
build folder of ``rel_e`` passed both (7 of 7 and 3 of 3 items). LEF, SDC
and pad order were unchanged.

``goals`` failed on the hold goal of release 1.1::

    fail hold_slack_ns: 0.002098 (at least 0.02)

The ring moved outside the core only, but the supply stacks of the outer line
moved with it, and the routes of the ECO rounds came out differently. The
worst hold path is now a macro input at the fast corner, the same in
``func``, ``bist`` and ``shift``::

    Startpoint: u_core/u_sequencer/token[165]$_DFF_PN0_
    Endpoint: u_core/u_acc2/u_sram/g_macro.u_macro
      1.4799 ^ u_core/u_acc2/u_sram/g_macro.u_macro/A_ADDR[6] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      0.3043    1.4778   library hold time
      0.0021   slack (MET)

The hold is met (the specification asks for zero or more), but the goal of
+0.020 ns is missed by 17.9 ps. No repair was run for it. The other figures
against release 1.1.1 are given below (sign-off's figures of each run).

=============================  ===============  ===============
Figure                         ``rel_e``        ``rel_d`` (1.1.1)
=============================  ===============  ===============
Setup slack (goal +0.200 ns)   +0.331 ns        +0.398 ns
Hold slack (goal +0.020 ns)    +0.0021 ns       +0.0208 ns
Result port hold, fast         +0.0282 ns       +0.0208 ns
Power at the aligned close     56.19 mW         56.24 mW
Clock power                    6.41 mW          6.52 mW
IR drop, VDD and VSS           0.34%, 0.31%     0.34%, 0.31%
Cell area                      576,030 um2      571,844 um2
DRC (kit main rules), LVS      pass, 27 of 27   pass, 27 of 27
=============================  ===============  ===============

The final report (``final_layout``) failed on four targets of the project's
own. The outline proposal leaves 175.7 um under the macro columns against
180 um, as in every run on the frozen outline. The clock pins of three
accumulator SRAMs no longer lead their registers at the fast corner::

    FAIL  u_acc2 A_CLK leads its registers by -0.055 ns, less than 0.000
    FAIL  u_acc3 A_CLK leads its registers by -0.067 ns, less than 0.000
    FAIL  u_acc4 A_CLK leads its registers by -0.003 ns, less than 0.000

Sign-off's setup and hold checks at those macros pass, and the worst hold
path above ends at ``u_acc2``. The scan shift, four-state reset, BIST, reset
sweep and top-layer steps passed on this netlist.

The ``topmetal2`` step of ``make signoff`` in ``rel_e`` ran the first form of
the check and failed on the 48 bond pads (section 4). The second form, run
by hand on the GDS of ``rel_e``, passed::

    topmetal2_check: 4284 TopMetal2 shapes of scs_chip, 56 Passiv and 48 dfpad
    topmetal2_check: PASS .../rel_e/build/gds/scs_chip.gds, no marker of the kit's TopMetal2 rules

The whole ``make signoff`` was not run again on 2d1da89, and no release is
cut from this layout while the hold goal is missed.

6 Not checked
=============

* Magic's rules other than TopMetal2's were not run on the chip.
* The kit's other recommended rules are not in any check of the project. Of
  them, Pad.fR is broken by the kit's own bond pad against its I/O cell, and
  sign-off notes those markers and does not count them. The chip has no MIM
  capacitor and no npn transistor, so MIM.gR and npn13G2.bR cannot apply.
