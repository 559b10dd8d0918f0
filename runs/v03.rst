.. ===========================================================================
.. v03.rst : release run from a clean checkout, stopped on the slice's setup
.. ===========================================================================

==============================================================================
Run v03: release run stopped on the rebuilt slice, and the flow made to repeat
==============================================================================

1 What was run
==============

A clean clone of the repository at commit 031575e, beside the working
checkout (so that the lock check applies), with an empty build folder, on
this machine (15 cores, 47 GB, 16 GB of swap), signoff 1.6d:

.. code-block:: text

   make -k -j 3 signoff SIGNOFF_ARGS="--release -j 4"

It started at 12:24:25 UTC. It was stopped at 15:38:12 UTC (3 h 13 min of
wall clock, from /usr/bin/time), after the slice's sign-off had failed at
15:24. At that point revision B was in its ECO change stage and the top in
its route stage. A release can't pass once the slice has failed, and its
top would not have ended inside the session. Nothing else ran on the
machine beside it. It is not a release.

2 Verdicts and steps
====================

.. code-block:: text

   SIGNOFF FAIL rls_slice (not signed off): 28 passed; failed: slack;
                not applicable: frozen, antenna, rebuilt, levels, faults

   setup/func/SS -0.0014 ns (at least 0),
     gen_lane[1].lane_unit/operand_a_im[6]$_DFF_P_/QN to
     gen_lane[1].lane_unit/partial_ii_low[23]$_DFF_P_/D; 1 of 17701 endpoints miss

The lock and record checks passed: the record's figures lie within 2% of
run s09's. Other figures: hold +9.8 ps at FF, 62,527 cells, 8,548.1 um2,
353,266 um of wire, 45.97 mW, static drop 0.618%.

===================  ===========  =========================================
Step                 Ended (UTC)  Result
===================  ===========  =========================================
xcheck-final         12:24:28     X CHECK PASS
slice-scan-check     14:55:32     SCAN SHIFT PASS (4 chains)
slice-vt-check       14:55:36     VT SHARE PASS
signoff-slice        15:24:34     SIGNOFF FAIL rls_slice (slack, above)
every other step     --           not reached: stopped at 15:38:12
===================  ===========  =========================================

The failing path runs from an operand register to a partial product
register of lane 1's multiplier, with every cell of its data path in SLVT
already. The launch register sits behind a leaf of 55.4 ps. The capture
register's branch arrives 55.8 ps earlier, and clock reconvergence
pessimism gives back 30.5 ps of that.

3 Where the rebuild left run s09
================================

The slice's stages before the clock tree wrote databases equal to run s09's
byte for byte (synthesis netlist, floorplan, global and detailed placement,
by sha256). The clock tree stage's database was not: its log, its reports
and the DEF written from it are the same as s09's. The difference is in
six repair buffers of the stage's setup repair (rebuffer7576 to
rebuffer7591). They have the same names, masters, places and nets, but
other slots in the database, and with them their nets and the supply
nets' pin order. The router works through the database in that order:

============================================  =================  =================
Route stage                                   Run s09            Run v03
============================================  =================  =================
track assignment, vertical / horizontal       31,088 / 46,922    31,036 / 46,872
first detailed routing iteration, violations  17,077             17,241
wire length after detailed routing (um)       354,079            354,068
routed repair: setup / hold WNS (ps)          -18 / -21          -18 / -21
routed repair: cells                          62,537             62,527
threshold swaps: setup before / after (ps)    -4.1 / +3.9        -1.6 / -1.4
============================================  =================  =================

The threshold swaps of commit 031575e (flow/common/trim.tcl) left v03's
slice at -1.4 ps:

.. code-block:: text

   trim: setup WNS -1.6 ps, hold WNS 10.6 ps before
   trim: round 0, 2 paths under 5.0 ps, 9 cells swapped, setup WNS -7.6 ps
   trim: round 1, 9 paths under 5.0 ps, 87 cells swapped, setup WNS -1.9 ps
   trim: round 2, 2 paths under 5.0 ps, 10 cells swapped, setup WNS -1.6 ps
   trim: round 3, 1 paths under 5.0 ps, 0 cells swapped, setup WNS -1.6 ps
   trim: launch register gen_lane\[1\].lane_unit/operand_a_im\[0\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL, setup WNS -1.4 ps
   trim: setup WNS -1.4 ps, hold WNS 9.8 ps after, 107 cells swapped, SLVT 17.9%

Two causes show there:

- Round 0's swaps, taken together, made setup 6 ps worse: a faster flavour
  loads its driver more.
- The launch pass ran once. Its one swap brought another path of the same
  endpoint to the top, from operand_a_im[6], whose register it never
  reached.

Run s09's margin (+3.9 ps) is smaller than what a rebuild moves.

4 Repeat tests of the route and clock tree stages
=================================================

These ran in scratch clones of the working checkout, each with a copy of
run s09's placed database. Make ran the clock tree stage at 8 threads
unless said. The databases are compared by sha256.

- The route stage on each clock tree database, stopped after track
  assignment. s09's database gave 31,088 vertical wires again, v03's
  31,036 again. The route stage repeats on a given database, so the
  difference comes from the clock tree stage.
- The clock tree stage of commit 031575e, six runs (s09, v03 and four
  scratch runs, two of these with address randomization off): three
  different databases.
- On one thread, given three ways:

  - set_thread_count 1 inside the stage, after the flow's 8: three runs,
    two databases, one of them s09's;
  - FLOW_CORES set to 1 inside the stage, ahead of the flow's thread
    count: two runs, one database;
  - make NUM_CORES=1: six runs, one database, but not that one. Three of
    these ran with address randomization off.

  So on one thread the database still depends on something in the
  session besides the thread count.
- The permuted slots are those of six cells, ids 780 to 36495 in both
  pairs compared (s09 against v03, and s09 against one of the two runs
  with FLOW_CORES set inside the stage). They hold the new repair
  buffers, whose own numbering shows the same sequence of creation. The
  setup repair removes buffers too, and a new cell takes a free slot.
- The stage with repair_timing -skip_buffer_removal, 8 threads, three runs
  side by side from clones at paths of three different lengths: one
  database, 61,362 cells against 61,341, with the same figures otherwise
  (setup WNS -5 ps, TNS -9 ps, hold WNS +8 ps, 8,435.3 um2 against
  8,433.1).

Every database differs only in those slots, and every report reads the
same.

The route stage and the routed repair were also run in full again on
s09's clock tree database (from a clone whose clock tree stage had
happened to write s09's database). Both databases are s09's, byte for
byte, and the new threshold swaps after them gave the trial's 38 swaps and
+5.2 ps again (section 6).

The top's stages to the clock tree, from clones of commit 031575e with
run s09's slice build, 8 threads:

- Synthesis, floorplan, global and detailed placement gave one database
  each in two runs.
- The clock tree stage, four runs from one placed database, gave four
  databases. One of them is run t10's, which t11 used. Each run's log
  differs only in optimize_mirroring's count (13,706 to 13,708 cells
  mirrored), and its database only in the orientation of those cells.
- The same stage without optimize_mirroring, five runs: one database,
  with setup WNS +69 ps against +71 ps and the same cells, area and hold.
- The route stage, run again on run t10's clock tree database (a clone of
  031575e), wrote t10's route database byte for byte.

5 The changes
=============

- flow/common/cts.tcl: the slice's setup repair at the clock tree stage
  removes no buffer (-skip_buffer_removal).
- flow/rls_top/cts.tcl: the top's clock tree stage runs no
  optimize_mirroring after its last legalization.
- flow/common/trim.tcl: each swap stands only if it leaves the worst
  setup slack no worse (by more than 0.05 ps) and hold no lower than
  before or than the margin. The launch pass checks setup as well as
  hold. The rounds and the launch pass take turns until no path is under
  the margin or nothing more stands (at most five turns).

Each file is in its stage's stamp. The slice reruns from its clock tree
stage, the ECO revisions run their threshold swaps with the new script,
and the top reruns from its clock tree stage.

6 Trials of the new threshold swaps
===================================

Each trial ran the final stage and the new threshold swaps (make
slice-final slice-views in a scratch clone), then ``signoff run
signoff/rls_slice.toml -j 4``. It ran without --release, so these are not
release verdicts.

On v03's routed repair (the release clone's build folder, whose final
stage and views the trial replaced):

.. code-block:: text

   trim: setup WNS -1.6 ps, hold WNS 10.6 ps before
   trim: round 0, 2 paths under 5.0 ps, 7 of 9 swaps kept, setup WNS -1.6 ps
   trim: round 1, 3 paths under 5.0 ps, 29 of 31 swaps kept, setup WNS -1.6 ps
   trim: round 2, 1 paths under 5.0 ps, 2 of 2 swaps kept, setup WNS -1.6 ps
   trim: round 3, 1 paths under 5.0 ps, 0 of 0 swaps kept, setup WNS -1.6 ps
   trim: launch register gen_lane\[1\].lane_unit/operand_a_im\[0\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL, setup WNS -1.4 ps
   trim: round 0, 1 paths under 5.0 ps, 0 of 0 swaps kept, setup WNS -1.4 ps
   trim: launch register gen_lane\[1\].lane_unit/operand_a_im\[6\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL, setup WNS 2.7 ps
   trim: round 0, 1 paths under 5.0 ps, 0 of 0 swaps kept, setup WNS 2.7 ps
   trim: launch register gen_lane\[1\].lane_unit/operand_a_im\[2\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL, setup WNS 4.7 ps
   trim: round 0, 1 paths under 5.0 ps, 0 of 0 swaps kept, setup WNS 4.7 ps
   trim: launch register gen_lane\[1\].lane_unit/operand_a_im\[4\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL, setup WNS 5.3 ps
   trim: setup WNS 5.3 ps, hold WNS 9.8 ps after, 42 cells swapped, SLVT 17.9%

   SIGNOFF PASS rls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On run s09's routed repair (a copy of the working checkout's slice build):

.. code-block:: text

   trim: setup WNS -4.1 ps, hold WNS 11.2 ps before
   trim: round 0, 4 paths under 5.0 ps, 33 of 36 swaps kept, setup WNS 2.5 ps
   trim: round 1, 1 paths under 5.0 ps, 3 of 3 swaps kept, setup WNS 2.5 ps
   trim: launch register gen_lane\[1\].lane_unit/operand_a_im\[6\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL, setup WNS 3.9 ps
   trim: round 0, 1 paths under 5.0 ps, 1 of 1 swaps kept, setup WNS 5.2 ps
   trim: setup WNS 5.2 ps, hold WNS 7.4 ps after, 38 cells swapped, SLVT 17.8%

   SIGNOFF PASS rls_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(The lock check has no lock there, since the copy stood outside the
workspace.)

======================================  ===========  ==========  =========  ======  ========
Slice, sign-off                         Setup (ps)   Hold (ps)   Power mW   Cells   Swaps
======================================  ===========  ==========  =========  ======  ========
s09 (signed off, swaps of 031575e)      +3.9         +7.4        45.96      62,537  37
v03 (release run, swaps of 031575e)     -1.4         +9.8        45.97      62,527  107
v03, swaps of this commit               +4.5         +9.8        45.96      62,527  42
s09, swaps of this commit               +4.2         +7.4        45.96      62,537  38
======================================  ===========  ==========  =========  ======  ========

In both trials the worst setup path at sign-off is now the input
res_credit to result_stage/credit_in, not the multiplier.

7 The slice on this flow (run s10)
==================================

The slice was built on the new flow from run s09's placed database. This
was a scratch clone of 91ed77c, whose clock tree script differs from the
commit's in its comment only. The clock tree stage ran at 16:23 (one of
the three runs of section 4), then routing, the routed repair, the final
stage, the threshold swaps and the views (make slice-final slice-views, to
18:15 UTC), then ``signoff run signoff/rls_slice.toml -j 4``, without
--release:

.. code-block:: text

   trim: setup WNS 6.0 ps, hold WNS 6.4 ps before
   trim: setup WNS 6.0 ps, hold WNS 6.4 ps after, 0 cells swapped, SLVT 17.5%

   SIGNOFF PASS rls_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=================================  ==========  ==========  =========  ======  =============
Slice                              Setup (ps)  Hold (ps)   Power mW   Cells   Area (um2)
=================================  ==========  ==========  =========  ======  =============
s09 (signed off, earlier flow)     +3.9        +7.4        45.96      62,537  8,548.5
s10 (this flow, sign-off)          +6.0        +6.4        45.96      62,655  8,556.6
=================================  ==========  ==========  =========  ======  =============

- Worst setup path: gen_lane[1].lane_unit/operand_a_im[4] to
  partial_ii_high[20], at SS.
- Worst hold path: queue/port_data[203] to queue/gen_entry[1].data[203],
  at FF.
- Routed utilization 46.2%, static drop 0.618%, clock slew 33.7 ps,
  353,672 um of wire.
- Track assignment had 30,936 vertical wires. The routed repair left
  setup at -17 ps and hold at -21 ps, with 62,655 cells. The final stage
  had +6.0 ps, so no swap was needed.

Run s10 was not built from an empty folder, and the lock check had no lock
outside the workspace. Revisions B and C and the top have not been built
on it.

8 What is still open
====================

- Release 1.0. The slice, its revisions B and C and the top were signed
  off on the earlier flow (runs s09, e03, e04, t11). Built with this
  commit's flow, the slice differs from s09 from its clock tree on, and
  B, C and the top follow it. The next release run builds them all.
- Not tested for repeats here: the ECO stages, and the top's routed
  repair and final stages. The slice's route stage and routed repair and
  the top's route stage were repeated once each.
- Duration: this run's slice took 2 h 30 min to its views, against
  2 h 04 min in run v02, since its detailed routing took 58 min, against
  50. The top's stages before routing took 4 min. Runs t10 and t11 put
  the top's routed repair at 2 h 35 min and its sign-off at 75 min. A
  release run on this flow should take about 7.5 hours.
