.. ===========================================================================
.. t07.rst : the next top flow, to the route stage
.. ===========================================================================

==============================================
Run t07: the next top flow, to the route stage
==============================================

The top was built from its floorplan on the final views of run s09, 8
threads (make NUM_CORES=8 TOP_SLICE_STAGE=final top-final, at nice 10
beside the release run), with the flow of commit 9293272. Its changes on
run t06:

- a tie cell for each tie load (``repair_tie_fanout`` at placement: 272
  TIELO and 12 TIEHI cells in place of 7);
- BUFx12f repeaters for the 1,789 repeaters across the slices;
- M7 obstructed along the slices' whole west edges;
- two rounds of routed repair.

It was stopped in the first round of its routed repair, to give the
machine's cores to a CI run before the session ended; the databases of its
stages up to routing stand, and the routed repair starts again from them.

==================================  ==============  =============  ==========  =====
Stage                               Setup WNS (ps)  Hold WNS (ps)  Slew pins   DRC
==================================  ==============  =============  ==========  =====
route (flow's estimate)             +23             -6             --          0
route, extracted                    -3.5 (1)        -1.6 (2)       189         0
==================================  ==============  =============  ==========  =====

CUGR left an overflow of 234 at the route stage (275 in run t06), and the
detailed router ended with no violation (6 in run t06). Before any repair
the extracted route stage has 189 slew pins (48 in run t06), which the
routed repair was about to work on: they were not read, and they may come
from the larger input pins of the BUFx12f repeaters on the nets that feed
them. The routed repair's first extraction found 11 clock delays due.
Nothing of this run was signed off.
