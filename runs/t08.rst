.. ===========================================================================
.. t08.rst : the top with the west channel closed to M3 under the straps
.. ===========================================================================

=================================================================
Run t08: the top with the west channel's holes reaching one cell
=================================================================

1 What was run
==============

The top from its route stage on the final views of run s09, in the working
checkout at commit 4580886 (make NUM_CORES=8 TOP_SLICE_STAGE=final
top-final, 8 threads, 17:47 to 20:30 UTC). Its only change on run t07 is in
the west channel (flow/rls_top/routing.tcl): M3 is obstructed under the
supply straps too, and a hole around a cell or port opens M3 and M5 only
within 1 um of it, where before it ran across the channel's width. The
channel beside the slices is now 84.0% obstructed on M3 and 69.8% on M5.
The stages up to the clock tree are run t07's.

2 Result
========

==================================  ==============  =============  =========  =====  ====================
Stage                               Setup WNS (ps)  Hold WNS (ps)  Slew pins  DRC    core_clk spread (ps)
==================================  ==============  =============  =========  =====  ====================
route (flow's estimate)             +23             -6             --         10     --
routed repair, round 0 (extracted)  +12.4           -2.0 (3)       143        10     60.4
routed repair, round 1              -0.8 (1)        +9.2           10         12     76.7
routed repair, round 2              +26.4           +9.3           31         45     37.2
==================================  ==============  =============  =========  =====  ====================

CUGR left an overflow of 237 at the route stage. The first round of routed
repair inserted 70 slew buffers and 2,588 hold buffers and ended its route
with 12 violations; the second inserted 27 slew buffers and 328 hold
buffers and ended with 45 (41 shorts, 3 spacing, 1 end-of-line keep-out),
unchanged over its last 8 iterations. The routed repair gave 32,212 cells
and 4,453.6 um2.

No wire ran down the west channel on M3 any more. The violations are of
another kind, all at the slices' west edges, on 6 nets from repeaters to
the slices' west pin buffers (zone_repeater_495, 497, 635, 909, 1409 and
1779): each comes down M7 just east of the M7 obstruction along the edge,
through a via stack inside the slice's obstruction, and runs on M2 out to
its pin buffer in the channel. zone_repeater_497 stands at slice_2's north
west corner and drives pin_buffer_39 beside slice_3, 206 um to the south;
its route dropped into slice_2 at y = 408.4 um. The global routers see room
on M2 to M6 in the gcells that straddle a slice's west edge: CUGR has no
region adjustment, and the routed repair's incremental FastRoute runs
without the one that the flow gives FastRoute elsewhere.

The core_clk registers now spread over 37.2 ps at the slow corner in the
flow's extraction (611.9 to 649.1 ps), inside the 50 ps aimed at, after
two rounds of tap delays.

The final stage's own report (build/rls_top/final, the flow's extraction at
its corners) reads setup +50 ps and hold +6 ps, 32,212 cells and 0 ports
without a buffer. Its 31 slew pins are all inputs of repeaters on the
wires that cross the slices (zone_repeater_1428/A 0.740 ns at worst,
against 0.32 ns); none is a tie load, since each tie load now has its own
tie cell. Those wires are dont_touch, which the routed repair leaves
unsized, and the worst of them were routed on the second round's FastRoute
guides. The 45 routing violations and these slew pins are what the run
leaves open; nothing of it was signed off.

3 A trial reroute of the violating nets
=======================================

A stage after the routed repair was tried on this database: it destroyed
the wires of the 6 nets that the last report names, gave them guides from
FastRoute with the slices' lower layers taken out by region adjustments
(FastRoute routes only nets without wires: 6 nets, 1,453 um, with 295 of
overflow in its own count), and ran the detailed router on the otherwise
routed database. On run t08's first-round database (12 violations on 2
nets) the router first stopped on DRT-1231, a scan flop's SE pin without
an access point, on a net it had not been asked to route; with that net's
wires destroyed too it ran on, and its first pass stood at 98 violations at
80%. On the final database its first pass stood at 393 violations halfway
through. Both trials were stopped. The stage is not in the flow.

4 Next run
==========

The 6 nets run from repeaters in the channels between slices to pin
buffers in the west channel, along a slice. The global routers put their
run on M7 just east of the M7 obstruction at the slice's edge (x = 4.632
um), in the gcell from 4.56 to 5.13 um, whose lower layers all lie in the
slice's obstruction, and the detailed router can leave M7 there only
through that obstruction.

This was judged at global route, on this run's clock tree database, with
the route stage's obstructions and CUGR as the flow runs them, counting
the nets that get a guide below M7 reaching a whole gcell over a slice
(a scratch script outside the repository):

=========================================  ========  ==========================================
M7 obstruction over each slice's west edge  Overflow  Nets with a guide below M7 over a slice
=========================================  ========  ==========================================
to x0 + 0.6 um (4.632 um), as run t08       237       2: zone_repeater_497_net and 1779_net,
                                                      the nets of the route stage's 10 violations
to the next gcell boundary (5.13 um)        234       0
=========================================  ========  ==========================================

The flow now ends the obstruction on that boundary (route(gcell_um), in
block_west_edge_m7). It has been run only to global routing so; the
detailed route, the routed repair's rounds and sign-off on it are still to
run. The slew of the crossing repeaters' inputs (31 pins) has no fix in the
flow yet; its worst wires were routed on the second round's guides.

.. figure:: t08_final.png

   Run t08 after its routed repair (build/rls_top/final).
