============================
First placed run of the chip
============================

The committed RTL at H = 6 and its constraints (commit e3ca67f) were taken
through synthesis, floorplan, pad ring, macro placement, power grid, scan
replacement and placement with ``make ci-flow`` and ``make place`` at
``NUM_CORES=8`` (OpenROAD 26Q2, Yosys 0.69). The outline is the one derived in
``flow/tcl/floorplan.tcl`` from this synthesis: a die of 2,680 by 2,846.34 um
and a core of 1,959.84 by 2,120.58 um. Clock tree, routing and scan stitching
were not run, so every timing figure below uses ideal clocks and placement
parasitics, and no DRC count exists yet.

.. image:: place_first.png
   :width: 480

Results
=======

The table below gives the figures of this run. Setup is timed in the ``func``
mode at the slow corner, with the 5% derates and 0.25 ns of setup uncertainty
of the SDC, and hold at the fast corner.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Stage reached                   detailed placement, trial global route
Logic cells (synthesis)         29,624, of which 3,695 flops
Buffers, ties (placed)          2,828, 3,725
Core utilization                52.9% (cells 529,182 um², macros 1,669,226 um²)
Setup WNS / TNS (slow)          +1.073 ns / 0 ns, 0 of 10,564 endpoints
Hold WNS / TNS (fast)           -0.286 ns / -37.161 ns, 369 endpoints
Global route overflow           5 (Metal2 2, Metal3 3), usage 12.2%
Wire length (global route)      3,394,231 um
``make ci-flow`` from empty     3 min 55 s wall, of which global placement 2 min 32 s
==============================  ==========================================

Two runs from an empty build gave the same ``3_3_place_gp.odb`` (sha1
8940ab48d9f9848e610d), so the run repeats at eight threads.

Timing
======

The worst setup paths are the reads of the accumulator macros, from the clock
of the macro to the capture register at its pins. The read takes 6.82 ns with
the late derate, and the paths have about 1.07 ns to spare:

.. code-block:: text

   1.073  u_core/u_acc2/u_sram/rdata[12]$_DFF_P_/D   u_core/u_acc2/u_sram/g_macro.u_macro/A_DOUT[12]
   1.076  u_core/u_acc0/u_sram/rdata[12]$_DFF_P_/D   u_core/u_acc0/u_sram/g_macro.u_macro/A_DOUT[12]
   1.098  u_core/u_acc3/u_sram/rdata[8]$_DFF_P_/D    u_core/u_acc3/u_sram/g_macro.u_macro/A_DOUT[8]

Every hold miss is at a macro input, from the register that drives it:

.. code-block:: text

   hold at fast: worst slack -0.286 ns, total negative slack -37.161 ns, 369 of 10197 endpoints failing
        358  failing at pins A_DIN
          8  failing at pins A_ADDR
          3  failing at pins B_ADDR

These are the macro hold times of the specification, section 8 (Memories),
which the clock tree is to meet by clocking the macros ahead of their
registers.

Congestion
==========

The trial global route on the placed cells, with a third of each layer held
back, reported:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          697702        111739           16.02%             0 /  1 /  2
   Metal3          868483        149604           17.23%             1 /  0 /  3
   Metal4          708144         61675            8.71%             0 /  0 /  0
   Metal5          859223         60489            7.04%             0 /  0 /  0
   Total          3133552        383507           12.24%             1 /  1 /  5

The five overflowing cells lie at the east end of the first accumulator
channel, where one net of ``u_acc0`` was taken outside the core edge. The
densest parts of the map are the spine between the middle and the south
channel, where the combiner stands, and the spine ends of the channels.

Checks
======

``make ci-flow`` ran the placement guard and the floorplan check on the placed
database. The guard found every constraint matching, every endpoint
constrained except the forwarded clock port ``res_clk``, the 12 macros legal
and every supply pin connected. The floorplan check passed on the pad order,
the macro orientation, the keep-outs, utilization, the scan flops and clock
gates and the layers. Scan chains are not stitched yet and were not judged.
``signoff run --early`` on ``3_3_place_gp.odb`` gave SIGNOFF PARTIAL with lock,
constrained, exceptions and sdc passed.

Both project checks were seen to fail on scratch copies of this database: the
floorplan check on a copy with the ``lnk_d[0]`` and ``lnk_d[1]`` pads swapped,
and the guard on a copy with a misspelt port in the SDC, a macro moved off the
grid into its neighbour, and one supply pin taken off its net.
