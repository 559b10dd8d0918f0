.. ===========================================================================
.. t10.rst : the top with the M7 edge obstruction at 1.8 um and the routed
..           repair's crossing wires on the route stage's guides
.. ===========================================================================

======================================================================
Run t10: the top with the crossing wires kept on their first guides
======================================================================

1 What was run
==============

The top from its floorplan on the final views of run s09, 8 threads, in
the working checkout:

- commit 1d5394c, make NUM_CORES=8 TOP_SLICE_STAGE=final top-route, 22:46
  to 23:55 UTC: floorplan to route;
- the same commit, make top-final, from 23:55: a first routed repair,
  stopped in its second round at 01:20 (section 3);
- commit da89361, make top-final, from 01:22: the routed repair again and
  the final stage (section 4). The checkout ran that commit's flow before
  one figure in a comment of eco.tcl was corrected (0.321 to 0.323 ns);
  nothing else differed.

Commit 1d5394c changed three things on run t09's flow:

- M7 is obstructed 1.8 um over each slice's west edge (on to the gcell
  boundary at 6.27 um) in place of 0.6 um (5.13 um);
- each round of routed repair computes the pins' access points again after
  legalization (pin_access), so that CUGR, which reads them, routes the
  round;
- each round changes a crossing repeater to BUFx16f where a load of its
  wire has more than 280 ps of slew on the extracted layout.

Commit da89361 gives the wires across the slices the route stage's guides
again after each round's global route.

2 The route stage
=================

The M7 obstruction was judged at global route first, on run t09's clock
tree database, with the route stage's obstructions and CUGR as the flow
runs them, counting the nets that get a guide below M7 reaching a whole
gcell over a slice (a scratch script outside the repository):

=====================================  ========  ==========================================
M7 obstruction over each slice         Overflow  Nets with a guide below M7 over a slice
=====================================  ========  ==========================================
0.6 um, to 5.13 um (run t09)           246       1: zone_repeater_497_net
0.6 um, with M2 to M6 obstructed over  246       1: the same; the slice's abstract already
the slice beyond its west pins                   obstructs them, and CUGR crossed it
1.8 um, to 6.27 um                     254       0
3.0 um, to 7.41 um                     254       0
=====================================  ========  ==========================================

The route stage then ran on the 1.8 um obstruction. Its placement is run
t09's: CUGR's overflow is the 254 of the trial on t09's database.

=====================  ==============  =============  ========  ====  ======  ================
Stage                  Setup WNS (ps)  Hold WNS (ps)  Overflow  DRC   Cells   Cell area (um2)
=====================  ==============  =============  ========  ====  ======  ================
route (estimate)       +19             -6             254       0     29,188  4,223.0
=====================  ==============  =============  ========  ====  ======  ================

The detailed router ended with no violation (6,155 at its first pass, 7
at its fifth, 0 at its seventh). On its database, 3 of the 1,785 wires
across the slices have their M7 run more than 20 um east or west of their
pins (40.9 um at worst), and after extraction (OpenROAD's, in a scratch
session) the worst input of a crossing repeater reads 323.2 ps
(zone_repeater_1343) and 2 read over 300 ps; 88 pins in all are over the
slew limit before any repair.

3 The first routed repair (stopped)
===================================

===========================================  ==============  =============  =========  ====
Extraction                                   Setup WNS (ps)  Hold WNS (ps)  Slew pins  DRC
===========================================  ==============  =============  =========  ====
round 0 (route stage)                        -18.1 (4)       -1.9 (4)       88         0
round 1 (after the first round's route)      +53.0           +1.4           123        15
===========================================  ==============  =============  =========  ====

- Round 0 changed 10 crossing repeaters to BUFx16f, and with the access
  points computed again CUGR routed the round (GRT-0076 in every round of
  runs t07 and t08), at an overflow of 621.
- That route ran 93 wires across the slices more than 20 um east or west
  of their pins on M7 (126.6 um at worst), with up to 224 um of M4 in the
  channels at their ends. Of the 123 slew pins at the next extraction
  (a scratch session on the round's saved database and SPEF), 45 were
  crossing repeater inputs (zone_repeater_1482/A at 818.1 ps), 64 scan
  enable pins in the ingest FIFO (349.0 ps at worst), 8 in the result
  output and 6 others. So CUGR in the rounds, not only FastRoute, moves
  those wires:
  with the repair's cells and the detailed router's access points it sees
  an overflow of 621 where the route stage saw 254.
- Round 1 changed 75 more repeaters, and CUGR failed again (GRT-0076 on
  clock_delay_net_1, a net of the clock tree), so the round went to
  FastRoute's guides. The run was stopped in that round's detailed route.

The wires across the slices are dont_touch and keep their pins, so the
flow now gives them back the route stage's guides after every round's
global route (commit da89361).

4 The routed repair on the route stage's crossing guides
========================================================

make NUM_CORES=8 TOP_SLICE_STAGE=final top-final on commit da89361, from
01:22 to 03:38 UTC, from the route stage of section 2.

=========================================  ==============  =============  =========  ====  ==========================
Extraction (the flow's, at SS and FF)      Setup WNS (ps)  Hold WNS (ps)  Slew pins  DRC   Global route of the round
=========================================  ==============  =============  =========  ====  ==========================
round 0 (route stage)                      -18.1 (4)       -1.9 (4)       88         0     CUGR, overflow 621
round 1 (after the first round's route)    +41.1           -13.1 (1)      55         0     FastRoute (CUGR: GRT-0076)
round 2 (after the second round's route)   +4.4            +7.8           16         0     --
=========================================  ==============  =============  =========  ====  ==========================

- Round 0 inserted 64 slew buffers on 47 nets and 2,495 hold buffers, and
  changed 10 crossing repeaters to BUFx16f; its detailed route, with the
  wires across the slices on the route stage's guides, ended with no
  violation (7,866 at its first pass, 0 at its fifth).
- None of the 55 slew pins of round 1 was a crossing repeater input: 34
  scan enable pins in the ingest FIFO, 19 in the result output, one in
  the history unit and one repair buffer (wire12024/A, 335.3 ps), all at
  most 335.3 ps.
- Round 1 inserted 70 slew buffers on 44 nets and 210 hold buffers, and
  changed 4 more repeaters. CUGR failed again in this second round within
  one session (GRT-0076 on clock_delay_net_1), as in the stopped run; the
  other nets took FastRoute's guides. The detailed route ended with no
  violation (8,845 at its first pass, 9 at its fifth and sixth, 0 at its
  seventh).

The final stage's own report (build/rls_top/final): setup +4 ps and hold
+8 ps, 32,041 cells, 4,443.8 um2, SLVT 21.7%, no port without a buffer, no
routing violation, and 16 slew pins, all on one scan enable net
(net12045, 96 loads, from the repair's buffer load_slew12046, a BUFx24):
ingest FIFO SE pins at 329.1 ps at worst and history unit SE pins at 328.0
ps, against 320 ps. In a scratch session on the final database and SPEF,
the driver as BUFx24 in SLVT gives 325.8 ps: the wire sets the slew, and
the net needs another buffer, which this run's last route no longer gets.

Clock arrivals at the slow corner on the final extraction (registers
within a group; the final stage's clock_groups.rpt):

==============================  =========  ========  ========  ========  ========  ========
Group                           Registers  Least     Mean      Greatest  Spread    Slew
                                           (ps)      (ps)      (ps)      (ps)      (ps)
==============================  =========  ========  ========  ========  ========  ========
north cap (core_clk)            1,086      620.7     629.7     647.0     26.3      25.3
channel 0 (return_0)            497        618.3     623.1     627.8     9.5       32.8
channel 1 (return_1)            497        621.9     626.3     631.4     9.5       34.6
channel 2 (return_2)            497        614.9     620.8     625.0     10.2      29.2
channel 3 (return_3)            497        613.8     617.5     620.0     6.2       27.1
south cap                       348        597.3     611.9     626.9     29.6      20.1
prediction port registers       132        585.8     588.1     591.0     5.2       21.4
all core_clk registers          3,554      585.8     622.1     647.0     61.2      34.6
north cap (srs_clk)             1,193      217.9     239.8     251.0     33.1      25.8
==============================  =========  ========  ========  ========  ========  ========

The core_clk registers spread over 61.2 ps against the 50 ps aimed at
(37.2 ps in run t08, 58.1 ps in t06): the last extraction still found 4
clock delays due, and the prediction port registers (585.8 to 591.0 ps)
arrive earliest.

.. figure:: t10_final.png

   Run t10 after its routed repair (build/rls_top/final).

5 A trial slew repair on the routed database (not in the flow)
==============================================================

A stage after the routed repair was tried on this run's database, from
04:00 UTC, 4 threads (a scratch script; the stage was not committed): the
routed repair's last SPEF read back, repair_design with a slew margin of
5%, FastRoute's incremental guides for the changed nets, and the detailed
router on the database with every other wire kept.

- The repair's estimate left none of the 16 slew pins, with 3 new buffers;
  68 signal nets had no wires before the detailed route.
- The detailed router's first pass, over the whole top, stood at 0
  violations at 10%, 296 at 80% and 451 at its end; its second pass stood
  at 358 at 60% and 205 at 90%, when the trial was stopped at 05:05 UTC,
  75 minutes after it began.

The count rose as the first pass went through regions whose wires the
repair had not changed, as in the trial reroute of run t08 (98 at 80% of
its first pass); what the router found on them was not read, since the
trial wrote no report before it was stopped. The trial is not in the flow,
and the 16 slew pins stay open.

6 Sign-off
==========

The top's sign-off on this run's final stage (signoff run
signoff/rls_top.toml -j 4 --record, signoff 1.6d, 03:49 to 05:04 UTC, most
of it drc on 261 windows), with the pending list of commit d22ffa0:

.. code-block:: text

   PASS  lock, size, design, structure, grid, equiv, crossings, bench, placement,
         parasitics, slack, corners, coverage, power, macros, constrained, clocks,
         exceptions, sdc, lvs, ir, rtl, gatesim, mutants, drc, levels, goals: 27 checks
   OPEN  electrical   fail slew/func/FF: 16 pins over; worst
                      ingest/fifo/storage[6].entry_beat[91]$_DFF_P_/SE 0.3291 ns (at most 0.32)
                      fail slew/shift/FF: the same 16 pins
   FAIL  routing      fail pending/rules/*: nothing fails under the pending row
                      rls_top:routing:rules/*: remove the row
   SIGNOFF FAIL rls_top (not signed off): 27 passed; failed: routing; open: electrical;
                not applicable: frozen, antenna, rebuilt, faults, record

Its figures, recorded in runs/signoff.csv: setup +29.5 ps (pred_tready to
result_output/pred_tdata[4] at SS), hold +7.8 ps, 214.5 mW at TT with the
slices, 4,443.8 um2 of cells, 533,770 um of wire; static drop 0.337% on VDD
and 0.339% on VSS (at most 0.8%); clock slew 25.4 ps at TT (at most 60);
prediction port skew 34.0 ps at SS (at most 50).

The routing rules pass with no violation: the routing check failed only on
the pending row of run t06's 6 violations, which nothing fails under now.
With that row removed and the slew row given this run's figures (this
commit's signoff/pending), the routing and electrical checks were run
again (--only routing,electrical, 05:05 to 05:13 UTC): routing PASS,
electrical OPEN on the 16 pins, SIGNOFF PARTIAL. A full run on that pending
list, which would read SIGNOFF OPEN if nothing else moved, was not made.

The top on revision C's slice views (the final stage again on this run's
routed database with revision C's views and GDS, and its timing views, by
the recipe of flow/revisions.mk run by hand; then signoff run
signoff/rls_top_c.toml -j 4, 04:14 to 05:32 UTC, without --record):

.. code-block:: text

   PASS  28 checks, frozen (against the base top), drc and lvs among them
   OPEN  electrical   the same 16 scan enable pins, 0.3291 ns at FF in func and shift
   FAIL  routing      fail pending/rules/*: nothing fails under the pending row
                      rls_top_c:routing:rules/*: remove the row
   FAIL  record       fail cell_area_um2: 4443.8, recorded as 4228.9 (within 84.6)
   SIGNOFF FAIL rls_top_c (not signed off): 28 passed; failed: routing, record;
                open: electrical; not applicable: antenna, rebuilt, faults

Setup +29.5 ps, hold +7.8 ps and 214.6 mW with revision C's slices. The
routing row is gone from this commit's pending list, as for the base top.
The record check held run t06's figures for rls_top_c; two runs of the
checks that give the figures, with --record and the new pending list
(--only size, design, structure, slack, power, bench, exceptions,
crossings, parasitics, constrained and record, 05:32 to 05:39 UTC; --only
placement, routing, macros, grid and record, 05:40 to 05:51 UTC), passed
every check that they ran, routing among them, and wrote this run's 14
figures for rls_top_c to runs/signoff.csv. A whole run of revision C's top
on this commit's pending list was not made.
