.. ===========================================================================
.. t07.rst : the next top flow, with two rounds of routed repair
.. ===========================================================================

==============================================
Run t07: the next top flow, with two rounds of routed repair
===========================================================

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

Routed repair, resumed
======================

The routed repair was then run from the stage databases above, in the
working checkout at commit 9c5f17d (make NUM_CORES=8 TOP_SLICE_STAGE=final
top-final, 8 threads, 15:48 to 17:40 UTC, nothing else heavy beside it), and
the final stage after it. Each line is the extraction at the start of a
round (build/rls_top/eco/rounds.rpt):

=====  ===============  =============  =========  ====  ============  ======================
Round  Setup WNS (ps)   Hold WNS (ps)  Slew pins  DRC   Clock delays  core_clk spread (ps)
=====  ===============  =============  =========  ====  ============  ======================
0      -3.5 (1)         -1.6 (2)       189        0     11            89.9
1      -3.3 (1)         +11.9          30         0     6             70.0
2      -377.7 (2)       +5.1           65         54    2             57.2
=====  ===============  =============  =========  ====  ============  ======================

The first round inserted 70 slew buffers and 2,741 hold buffers and routed
clean; the second inserted 26 slew buffers and 774 hold buffers, and its
detailed route stopped at 54 violations (53 shorts, 1 end-of-line keep-out)
after 16 iterations. The final stage gave 32,816 cells and 4,498.6 um2.

Both misses of the second round come from wires that ran down the west
channel. zone_repeater_873_net, from its repeater above slice_2's north
edge at (74.1, 440.9) um to the dispatch pins of slice_2 and slice_3, went
73 um west on M4, down the channel on M3 at x = 0.729 um, and back east in
the channel above slice_3: 178 um of M3 in all, no M7. It reached slice_3's
disp_data[208] with 2.2 ns of slew, -377.7 ps of setup at slow; the net of
disp_data[224] gave -152.0 ps. The 53 shorts are 8 such nets (for example
zone_repeater_1356_net, which ran 39 um of M3 at x = 0.549 um) that came
back east from the channel into slice_1's and slice_2's obstruction on M5
and M6 at x = 5.1 um, to reach M7 over the slice.

The M3 they used was open for two reasons, both read from the database.
Under the supply straps (x = 0.73 to 1.14 um) M3 had been left open for the
via stacks, and the router ran between the stacks. Beside each slice the 11
pin buffers stand 3.24 um apart, and since the holes in the obstruction
around them ran across the channel's whole width and the pieces between them
were shorter than 3 um, M3 and M5 were open for about 40 um beside each
slice (y = 399.7 to 439.5 um beside slice_2). The first round's guides did
not use them; the second round's did.

The flow now obstructs M3 under the straps as well, and cuts the channel
into columns at the sides of every hole, so that a hole opens M3 and M5
only within 1 um of its cell (commit 4580886; 84% of the channel beside
the slices obstructed on M3, 70% on M5, against the whole width within the
holes' spans before). The clock spread after two rounds, 57.2 ps, is still
over the 50 ps aimed at: the delays come in steps of one BUFx4 (about 25
ps), and the south cap's group, 86 ps early at the first extraction, ended
12 ps after the others.

No layout picture of this run was kept: its databases were replaced by run
t08's before one was drawn.
