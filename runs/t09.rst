.. ===========================================================================
.. t09.rst : the top to its route stage with the M7 edge obstruction widened
.. ===========================================================================

=========================================================================
Run t09: the top to its route stage, M7 obstructed to the gcell boundary
=========================================================================

The top from its floorplan on the final views of run s09, in the working
checkout at commit f84d3d1 (make NUM_CORES=8 TOP_SLICE_STAGE=final
top-route, 8 threads, 21:07 to 22:14 UTC), to judge that commit's M7
obstruction, which now ends at the first gcell boundary over each slice
(5.13 um) in place of 4.632 um. The stages after routing were not run.

=========================  ==============  =============  ========  ====
Stage                      Setup WNS (ps)  Hold WNS (ps)  Overflow  DRC
=========================  ==============  =============  ========  ====
clock tree (estimate)      +71             +9             --        --
route (estimate)           +20             -6             246       6
=========================  ==============  =============  ========  ====

Its placement is not run t08's (the stages from the floorplan ran again,
and CUGR's overflow is 246 against 237), so the counts are not a like for
like comparison. The detailed router ended with 6 violations, all on
zone_repeater_497_net, from its repeater at slice_2's north west corner to
pin_buffer_39 beside slice_3 (10 violations on 2 nets at t08's route
stage). The net's guides, read from the route database, show why: CUGR
ran it down the west channel on M3 from y = 441.8 to 404.1 um (x = 2.85 to
3.42 um, within the holes round the pin buffers), then east on M4 across
slice_2's west edge to the gcell from 5.13 to 5.70 um, up to M7 there and
down M7 over slice_2 to the channel above slice_3. The widened M7
obstruction moved the climb to M7 one gcell east; it did not keep the
guide off M4 over the slice, where the slice's west pins stand on M4 and
the router sees room. The router dropped the wire through the slice's
obstruction at x = 5.1 um, y = 402.1 um.

What this points at for the next run: the guide needs M2 to M6 closed
over the slice beyond its west pins, not only M7, so that a wire along the
slice climbs to M7 in the channel.
