.. ===========================================================================
.. t03.rst : top closure flow on the slice views of run s08
.. ===========================================================================

============================================================
Run t03: top closure flow on the slice views of run s08
============================================================

1 Changes
=========

Run t02 failed on timing, slew, port buffers, clock skew and slew, two
shorts and static drop, and each miss traced back to the placement and the
clock tree (runs/t02.rst). The top flow was rewritten stage by stage:

* Placement. Hard blockages cover each slice and its halo. The return stages
  have regions in their own channels, the dispatch and return repeaters in
  the channels and the gap under the north cap, and the caps' logic in the
  caps (flow/rls_top/zones.tcl). The channels between slices are 9.9 um, the
  26 um that the shorter slice frees.
* Clock. Each clock port drives a trunk down the west channel with a node in
  every band of rows between slices. Each node feeds the taps of its zones
  and the clock pin of the slice below it, and delay buffers bring every
  zone and every slice's registers to one arrival (flow/rls_top/clock.tcl,
  clock_groups.tcl).
* Ports. Every input and output meets a buffer, and the prediction port
  registers have a tap of their own in the bottom rows (ports.tcl).
* Routed repair. A scripted stage (flow/rls_top/eco.tcl) delays early taps
  on the extracted arrivals, repairs slew, setup and hold with margins, and
  routes every signal net again.
* Grid. An M6 strap pair over the first two rows above each slice brings
  every row segment in the channels and gaps within 2.64 um of both rails'
  straps.
* Scan. Chains 0 to 3 run through slice_0 and slice_1 and chains 4 to 7
  through slice_2 and slice_3, with the top's own flops spread over all
  eight and a lockup latch where chains 0 and 1 pass from srs_clk to
  core_clk. The slices' chain connections are in the RTL, so rtl/rls_top.sv
  changed in its scan wiring only (scan_in[7:4] into slice_2, slice_2's
  scan_out to chain_scan[4] and chain_scan[2]). The reason is test time:
  the longest chain fell from 8,628 to 4,907 flops, against a shortest of
  1,183 before. The RTL manifest was written again.
* Constraints. Every multi-bit crossing from core_clk into srs_clk is bounded
  by the smaller period, 1.0 ns, so that two Gray codes are never in flight
  at once (constraints/rls_top.sdc).

2 Result
========

The run was made on the views of run s08 with 6 threads. Its scripts were
changed afterwards in three places (the slice feed's target insertion, a
routing band at the slices' west edges tried and taken out, and the routed
repair stage saving its database ahead of the next extraction), so this
record describes a database that the committed scripts do not rebuild
exactly.

==================================  ==============  =============  ============
Stage                               Setup WNS (ps)  Hold WNS (ps)  Slew pins
==================================  ==============  =============  ============
clock tree (estimate)               +16             -3             --
route, extracted                    +19.8           -44.6 (456)    28
routed repair, extracted            -86.1 (1)       +2.9           46
==================================  ==============  =============  ============

No standard cell sits on a slice and none outside its zone. Global routing
after the repair had no overflow (FastRoute, since CUGR stopped with
GRT-0076). The detailed router left 29 violations, all where it reached the
slices' west M4 pins with vias into the slice's M5 and M6 obstruction. The
routed repair stage saved its database after an extraction, which dropped
the router's patches, so sign-off's routing check found 19,682 rule
violations (mostly minimum area and corner spacing); the save order is fixed
in the committed stage.

Clock arrivals, one corner at a time on the extracted layout: the top's
core_clk registers span 690.9 to 739.2 ps at the slow corner (48.3 ps),
srs_clk 219 to 250 ps. Sign-off's clock skew reads 52.6 ps, port skew of
the prediction stream 23 to 26 ps, clock slew at TT 24.5 ps. The 336 ps
spread of the first clock reports was an artefact of reading the least
arrival at the fast corner and the greatest at the slow one.

Static drop of the top grid, flow estimate: 0.46% (VDD) and 0.51% (VSS);
sign-off's ir check read 0.337% and 0.338%. The drop map by region is in
doc/integration.rst, section 5.1.

3 Sign-off and own checks
=========================

Sign-off was run without drc (-D top_build and slice_gds pointing at the
run's folders). It passed lock, size, structure, design, bench, coverage,
mutants, gatesim, crossings, equiv, rtl, placement, grid, macros,
parasitics, corners, power, ir, sdc, constrained, exceptions and goals
(3,488 refresh cycles, 124,590 um2). It failed:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.086076 ns, dispatch/disp_data[21]$_DFFE_PP_/QN to slice_3/disp_data[21]
   FAIL  electrical   fail slew/func/SS: 46 pins over; worst return_1/wire13450/A 0.652 ns (at most 0.32)
   FAIL  routing      19,682 violations (the lost patches above)

Own checks: channels pass (6.0000:1, channels of 9.936 um, west channel
4.032 um). Flat timing fails setup by 179.4 ps at slow on 4 endpoints and
hold by 14.3 ps at slow on 108 and by 1.6 ps at fast on 24. Boundary skew
fails only on the dispatch path at slow (-53.4 ps). The feeds had aimed the
slices at their view's greatest insertion delay (352.8 ps), while flat
timing put the slices' boundary registers 275 to 290 ps behind the pin; the
flow now aims at the mean of the view's least and greatest (310 ps).

The top's scan shift simulation shifted every chain correctly, with chains
0 and 1 seen after 4,907 and 4,906 shifts; its trace then stopped at the
lockup latch, so it failed those two chains. The check now traces through a
lockup latch, and on the same netlist it passed every chain (chains 0 to 7
of 4,907, 4,906, 4,903, 4,904, 4,906, 4,903, 4,904 and 4,904 flops, 4,942
cycles in 640 s of Icarus).

4 Not run
=========

drc and the levels check were not run. The rebuild on the signed-off slice
of run s09 with the committed scripts follows as run t04.
