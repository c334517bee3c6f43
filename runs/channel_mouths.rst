====================================
Soft blockages at the channel mouths
====================================

Every wire between a macro channel and the spine passes the mouth of its
channel, and the routing-congestion map of the placed design showed the mouths
as the hottest places of the channels. A trial global route on the placed
cells, taken over 7.2 um cells of the map, gave these mean usages:

====================================  =========  =========
Region                                Mouth      Channel
====================================  =========  =========
first channel, west / east            86% / 95%  69% / 74%
middle channel, west / east           80% / 92%  71% / 88%
south channel, west / east            78% / 67%  61% / 63%
====================================  =========  =========

Soft placement blockages were therefore tried over the last 40 um of each
channel and its halo, six in all, to keep the placer from filling the mouths.
Both runs used the committed RTL at H = 6 on the earlier outline of 2,680 by
2,925.72 um, with nothing else changed.

Results
=======

The table below compares the trial global route after placement.

===========================  ===============  ================
Figure                       No blockages     Mouth blockages
===========================  ===============  ================
Overflow (max H / V)         0 (0 / 0)        89 (7 / 2)
Usage                        11.19%           12.09%
Wire length                  3,253,212 um     3,496,190 um
Global route runtime         1 min 43 s       14 min 14 s
Setup WNS (slow)             +1.065 ns        +1.037 ns
===========================  ===============  ================

The placer respected the blockages (31 cells inside them after global
placement, 109 after repair and legalization), but the overflow appeared
inside them, as horizontal congestion on Metal3 and Metal5:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:22 usage:24 overflow:2
       bbox = (1548.0000, 2001.6000) - (1555.2000, 2008.8000) on Layer -

The wires that cross a mouth run east to west on Metal3 and Metal5, which the
cells do not use, so emptying the mouths added no capacity for them. It moved
the capture and accumulate cells away from the pins they serve and made the
crossing nets longer. The blockages were taken out again, and the mouths are
left to the placer.
