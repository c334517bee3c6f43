==========================================
First global routes and the channel height
==========================================

Global routing was run on the clock-tree databases of the run "First clock
trees and SRAM clock taps" with ``make groute`` at ``NUM_CORES=8``, signals
on Metal2 to Metal5. None of the runs on the committed floorplan converged.
The overflow sat in the mouths of the two accumulator channels, where every
wire between the channel and the spine runs east to west. A run on a copy of
the floorplan with 220 um channels in place of 100 um routed without
overflow at the first attempt.

Runs on the committed floorplan
===============================

The first run held back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5, and put an antenna diode beside each SRAM input and each gate that
an SRAM output drives (2,705 diodes). The overflow after 5, 10 and 15
iterations was 6,798, 4,420 and rising, and the run was stopped. The SRAM
abstracts in the kit carry antenna values (``ANTENNAGATEAREA`` and
``ANTENNAPARTIALMETALAREA`` on every signal pin), so the router's antenna
check sees the SRAM pins, and the diodes were taken out again.

Scratch global routes on the same database compared the capacity settings.
With Metal3 held back by 30%, as in placement, the overflow after 15
iterations was 245, and all of it lay at the two accumulator mouths:

.. code-block:: text

   overflow by 50 um cell (H horizontal, V vertical)
   ('H', 1500, 1900) 29    ('H', 1500, 1850) 28    ('H', 1500, 1400) 23
   ('H', 1550, 1800) 21    ('H', 1550, 1900) 20    ('H', 1500, 1800) 20

Region adjustments that kept almost all of Metal3 and Metal5 at the mouths
made the router report capacity underflow (GRT-0113, 346 times) and did not
help. The flow's own run with Metal2, Metal3, Metal4 and Metal5 held back by
50%, 30%, 15% and 15% reached an overflow of 3,649, 341, 424 and 1,576
after 5, 10, 15 and 20 iterations, and did not settle in 30.

The nets in the overflowing cells belong to the accumulators' own logic,
their read data and best values, and the sequencer. The layout shows why:
the logic fills the spine and the channels, while the band south of the
macros, about 590 um high, is nearly empty (see the picture of the run
"First clock trees and SRAM clock taps").

Channel height
==============

A copy of the floorplan script with ``channel`` set to 220 um moves the two
lower macro pairs 120 and 240 um south, into the empty band. Everything else
was left as committed, and the run went from synthesis to global route.

.. image:: global_route_channels.png
   :width: 480

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          488525         87707           17.95%             0 /  0 /  0
   Metal3          868960        151771           17.47%             0 /  0 /  0
   Metal4          847466         70629            8.33%             0 /  0 /  0
   Metal5         1080694         55074            5.10%             0 /  0 /  0
   Total          3285645        365181           11.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3272652 um

===============================  ====================  ====================
Figure                           100 um channels       220 um channels
===============================  ====================  ====================
Scan chain wire                  104 mm                107 mm
Hold buffers after the tree      931                   692
Setup WNS after the tree, slow   +0.37 ns              +0.47 ns
Hold WNS after the tree, fast    +0.01 ns              +0.03 ns
Cell area after the tree         597,607 um²           594,044 um²
Global route overflow            1,576 after 20 iter.  0 after 6 iter.
Global route wire length         not reached           3,272,652 um
Global route runtime             over 15 min           35 s
===============================  ====================  ====================

The setup and hold figures after the tree are for the functional mode
with one corner loaded, on placement parasitics.

The rest of the global-route stage ran through on the 220 um channels in
16 min 18 s. Repair on the global routes added 96 buffers for slew and
capacitance and 343 hold buffers, and resized five cells, which took the
flow's worst setup slack from -0.461 to +0.078 ns. Antenna repair with a
ratio margin of 30% left no violation:

.. code-block:: text

   [INFO GRT-0012] Found 150 antenna violations.
   [INFO GRT-0302] Inserted 107 jumpers for 88 nets.
   [INFO GRT-0012] Found 65 antenna violations.
   [INFO GRT-0015] Inserted 162 diodes.
   ...
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Timed in the functional mode with one corner loaded at a time, on the
global routes, the database reads a setup WNS of -0.017 ns at the slow
corner (``u_acc4/best_value[14]``, one endpoint) and a hold WNS of
-0.07 ns (TNS -0.64 ns) at the fast corner, at scan inputs of the
accumulator read registers and at ``u_acc4``'s data inputs. The flow's own
session, with both corners loaded, had repaired these endpoints to its
0.03 ns margin, so the two-corner session reads fast-corner hold up to
0.1 ns better than the fast corner alone. The cell area is 602,657 um²
(54.7% with the macros).

Detailed route
==============

Detailed routing was started on the 220 um variant. The first attempt had
fillers placed ahead of the router. The router converged in seven
iterations and 12 min 30 s:

.. code-block:: text

   iteration           violations
   0th optimization        11,931
   1st optimization         4,076
   2nd optimization         3,628
   3rd optimization            74
   4th guides                   6
   5th guides                   6
   6th stubborn                 0
   [INFO DRT-0198] Complete detail routing.

The antenna check after it then found 20 violations, and the repair could
not place its diodes among the fillers:

.. code-block:: text

   [INFO GRT-0012] Found 20 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [ERROR DPL-0036] Detailed placement failed.

The fillers therefore go in after routing, in the flow's own fill step, and
the detailed route was started again from the same global routes. It
converged the same way (11,928, 4,049, 3,654, 71, 6, 6 and 0 violations),
and two rounds of antenna repair (42 and 4 diodes, each followed by an
incremental route back to 0 violations) left no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   5_2_route                       1384           3537 c961e49e4117b1a4f9b6

The step took 23 min. With fill, the design area is 2,272,132 um² (55%).
Timing on the routed database has not been extracted or read.

The run on 220 um channels is a scratch variant, built with a clock buffer
every 200 um, whose tree roots break the fanout limit (run "First clock
trees and SRAM clock taps"). The floorplan script, its outline and the
plan's channel height of about 100 um are unchanged.
