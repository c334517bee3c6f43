==============================
Scan chains stitched by place
==============================

The eight scan chains are stitched in the placement stage, right after
global placement, by ``flow/tcl/scan_stitch.tcl``. The run used the committed
RTL at H = 6 and ran ``make ci-flow`` and the placement stage from an empty
build at ``NUM_CORES=8``.

Chains
======

Every scan flop takes part. The ten falling-edge link capture flops lead
their chains, so that no rising-edge flop ever shifts into a falling-edge
one. The data flop of ``lnk_d[i]`` heads chain i and takes its scan input
from the same pad net as its data input. The frame and valid flops follow
as the second flops of chains 0 and 1. All other flops are taken along a
serpentine of 60 um bands from the north core edge down, and the sequence
is cut into eight pieces of equal length.

Each chain ends on a flop of the core clock that is not the first stage of
a synchronizer. The result port times the chain end against ``clk`` only,
and a synchronizer's first stage must not drive a pad. The table below is
the script's report (``scan_chains.rpt``). The wire column sums the
Manhattan distances from the pad along the chain.

=====  =====  ===========  ==================================  ==================================
Chain  Flops  Wire (um)    Head                                Tail
=====  =====  ===========  ==================================  ==================================
0      457    14,702       ``u_link_rx/fall_i[0]``             ``u_spi/rec_metric[11]``
1      457    13,332       ``u_link_rx/fall_i[1]``             ``u_spi/core_running``
2      457    11,827       ``u_link_rx/fall_i[2]``             ``u_bist/bist_addr[0]``
3      457    10,599       ``u_link_rx/fall_i[3]``             ``u_history/row[122]``
4      457    13,000       ``u_link_rx/fall_i[4]``             ``u_history/row[160]``
5      457    12,195       ``u_link_rx/fall_i[5]``             ``u_acc3/g_lane[0].value[5]``
6      457    13,995       ``u_link_rx/fall_i[6]``             ``u_acc4/g_lane[1].value[4]``
7      456    14,305       ``u_link_rx/fall_i[7]``             ``u_combiner/q_carry[4][5]``
=====  =====  ===========  ==================================  ==================================

The 3,655 flops give seven chains of 457 and one of 456. The chains add
about 104 mm of wire, 3% of the 3.39 m that the first placed run routed.

Result pad test mux
===================

The RTL's placeholder chain outputs are a constant, so synthesis folded the
test mux of each result pad into ``sg13g2_nor2b_1`` (Y = !test_mode & data).
The script replaces each of these eight gates by an ``sg13g2_mux2_1`` on the
same site, with the chain end on A1 and ``test_mode`` on the select. The
script stops if a result pad is driven by anything else. It was seen to stop
on a database that had been stitched already:

.. code-block:: text

   Error: stitch_bad.tcl, 5 res_d[0] is driven by u_core/_14__scan_mux
   (sg13g2_mux2_1), not by the folded test mux

A test mux that is a kit cell in the RTL, behind a wrapper like the clock
mux, with its A1 input on a port or net held by a keep attribute, would
leave synthesis nothing to fold. Stitching would then only reconnect A1.

Checks
======

``make ci-flow`` from an empty build took 3 min 20 s with the stitching in.
The placement guard found every constraint matching, every endpoint
constrained, the 12 macros legal and every supply pin connected, and the
floorplan check passed every target. The floorplan check still skips the
chains themselves. Two runs of the stitch on the same placement gave the
same chains.

Not done
========

The scan shift simulation of the stitched netlist has not been run. The
chain heads capture on the falling edge of ``clk`` in shift, the same edge
on which the shift constraints launch ``lnk_d``. Their shift-mode hold
therefore rests on the pad delay against the link clock tree's insertion
delay. Timed once after the clock tree (run "First clock trees and SRAM
clock taps"), it misses by up to 1.53 ns at the fast corner:

.. code-block:: text

   u_core/u_link_rx/fall_valid$_DFF_NN0_/D      22.20   20.15   -2.06 (VIOLATED)
   u_core/u_link_rx/fall_i[1]$_DFF_N_/SCD       22.16   20.63   -1.53 (VIOLATED)

The falling-edge flops' data inputs miss in the same way, with or without
the chains, so launching the link pads from the rising edge of ``clk`` in
the shift constraints would clear both.
