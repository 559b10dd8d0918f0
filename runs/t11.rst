.. ===========================================================================
.. t11.rst : the top's routed repair with a fanout limit of 32
.. ===========================================================================

=========================================================
Run t11: the top's routed repair with a fanout limit
=========================================================

1 What was run
==============

The routed repair and final stage of the top again, on run t10's route
stage (runs/t10.rst, section 2), with the final views of run s09, 8
threads, in the working checkout:

- commit 94c1d1b, make TOP_SLICE_STAGE=final top-final, from 06:19 UTC:
  stopped after the first extraction, 6 minutes in, by a crash in
  OpenSTA's fanout count (section 2);
- commit fcb2a86, the same command, 06:25 to 08:59 UTC: the routed repair
  (two rounds) and the final stage.

The floorplan to route stages were not run again: their inputs are those
of run t10, whose databases the build folder holds. The top's
floorplan stage was run once more at 06:16, by a stamp that a scratch
stamp check had rewritten without the flow's environment, and stopped in
global placement; the later stages' databases are t10's.

Commit 94c1d1b sets a fanout limit of 32 (the slice's placement limit)
for the routed repair, which repair_design honours, and counts the nets
over it in each round's line. In run t10 the repair had chained the scan
enable broadcast through buffers of up to 99 loads each: the one of 95
loads (load_slew12046, a BUFx24) left 16 pins at 0.329 ns after the last
route, the top's only open sign-off item. The limit is set in the
routed repair's script, so that the earlier stages keep their inputs.

2 The fanout count
==================

With 94c1d1b the stage stopped with a segmentation fault in
sta::CheckFanouts::check, called by sta::max_fanout_violation_count, after
the first extraction. Commit fcb2a86 counts the nets over the limit in
the database instead (signal nets whose input pins and output ports
exceed it). On run t10's routed database that count is 66, as the
resizer's own (RSZ-0035); in a scratch session there, repair_design with
the limit and a 20% slew margin split all but one of them with 155
buffers, in 8 s.

3 The routed repair
===================

=========================================  ==============  =============  =========  =============  ====  ==========================
Extraction (the flow's, at SS and FF)      Setup WNS (ps)  Hold WNS (ps)  Slew pins  Nets over 32   DRC   Global route of the round
=========================================  ==============  =============  =========  =============  ====  ==========================
round 0 (route stage)                      -18.1 (4)       -1.9 (4)       88         60             0     CUGR, overflow 605
round 1 (after the first round's route)    +39.0           -11.2 (1)      0          1              0     FastRoute (CUGR: GRT-0076)
round 2 (after the second round's route)   -0.4 (1)        +13.0          0          1              0     --
=========================================  ==============  =============  =========  =============  ====  ==========================

- Round 0 found 60 nets over the limit and 33 slew violations within the
  margin, and inserted 205 buffers on 84 nets; it inserted 2,495 hold
  buffers and changed 10 crossing repeaters to BUFx16f. Its detailed
  route ended with no violation (7,462 at the first pass, 0 at the
  seventh).
- Round 1 read no slew pin over the limit (55 in run t10's round 1). It
  inserted 107 buffers on 56 nets within the margin and 335 hold buffers,
  and changed 2 more repeaters. CUGR failed again in this second round
  within one session (GRT-0076 on clock_delay_net_1), so the round took
  FastRoute's guides, with the wires across the slices on the route
  stage's. The detailed route ended with no violation (8,264 at the first
  pass, 0 at the seventh).
- The last extraction reads no slew pin. One net stays over 32 loads in
  both later rounds: net13112, the scan enable of 58 prediction port
  registers in result_output, driven by the repair's wire13113 (a
  BUFx16f), read afterwards on the final database. Round 1's repair
  counted it (RSZ-0035: 1 fanout violation) and did not split it; why was
  not traced. Its pins are within the slew limit.
- Setup reads -0.4 ps on one endpoint in the flow's extraction:
  pred_tready to result_output/pred_tdata[7], whose input delay the
  flow counts from one register's clock (664.1 ps), where sign-off counts
  from the mean arrival (section 5).

The final stage's own report (build/rls_top/final): setup -0.4 ps, hold
+13.0 ps, 32,345 cells, 4,464.0 um2, SLVT 21.5%, no port without a
buffer, no slew, capacitance or fanout violator, and a static drop in the
flow's own estimate of 0.40% on VDD.

Clock arrivals at the slow corner on the final extraction (registers
within a group; the final stage's clock_groups.rpt):

==============================  =========  ========  ========  ========  ========  ========
Group                           Registers  Least     Mean      Greatest  Spread    Slew
                                           (ps)      (ps)      (ps)      (ps)      (ps)
==============================  =========  ========  ========  ========  ========  ========
slice feeds (pin + 311.6)       4          610.3     632.4     646.2     35.9      21.7
north cap (core_clk)            1,086      636.1     644.9     664.2     28.1      24.5
channel 0 (return_0)            497        629.3     633.8     637.8     8.5       33.0
channel 1 (return_1)            497        624.1     628.6     633.5     9.3       33.8
channel 2 (return_2)            497        612.0     617.5     622.5     10.5      30.5
channel 3 (return_3)            497        613.7     616.2     618.8     5.1       26.9
south cap                       348        599.1     612.6     626.8     27.7      20.3
prediction port registers       132        586.4     589.5     592.4     6.0       21.1
all core_clk registers          3,554      586.4     628.0     664.2     77.8      33.8
north cap (srs_clk)             1,193      217.2     241.1     253.4     36.2      27.1
==============================  =========  ========  ========  ========  ========  ========

The core_clk registers spread over 77.8 ps, against the 50 ps aimed at
(61.2 ps in run t10). Round 1 aimed every tap and feed at channel 1's
628.1 ps (its extraction, eco/clock_groups_1.rpt) with delay buffers of a
25 ps step:

- the north cap's tap (two buffers), slice_0's feed (two), channel 0's tap
  (one) and slice_1's feed (one), all north of the core_clk port, came out
  13.1 to 13.6 ps past the aim after the round's route (north cap 581.3 to
  644.9 ps mean, slice_0 582.7 to 646.2 ps);
- channel 2's tap and slice_3's feed (one each), south of the port, came
  out 3.8 ps past and 0.6 ps short;
- the taps that were not delayed moved by 1.5 ps at most.

Why the northern branches came out later was not traced in this run. That
round's global route was FastRoute's (CUGR failed with GRT-0076) where
round 0's was CUGR's, and every clock wire is routed again in each round.
The last extraction finds 5 delays due, which no round places. The
prediction port registers lead by design (cts(tap_lead_ps)).

.. figure:: t11_final.png

   Run t11 after its routed repair (build/rls_top/final).

4 Sign-off of the base top
==========================

signoff run signoff/rls_top.toml -j 4 --record, signoff 1.6d, 09:00 to
10:13 UTC (drc 4,360 s of it, on 261 of the die's 1,305 windows), on this
run's final stage, with signoff/pending holding only the numerics row:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, crossings, placement, grid,
         parasitics, electrical, bench, slack, corners, coverage, clocks,
         exceptions, constrained, rtl, sdc, routing, lvs, macros, power, ir,
         gatesim, mutants, drc, levels, goals: 29 checks
   N/A   frozen, antenna, rebuilt, faults; record (14 figures written)
   SIGNOFF PASS rls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  =====================================================
Figure                          Run t11 (run t10)
==============================  =====================================================
setup at SS                     +36.5 ps, pred_tready to result_output/pred_tdata[7]
                                (+29.5 ps)
hold at FF                      +2.5 ps, scan_in[3] to history/read_value[7] (SI)
                                (+7.8 ps)
slew, every corner              0 pins over; worst zone_repeater_1343/A, 0.315 ns at
                                SS (16 pins over, 0.329 ns at FF)
prediction port skew at SS      39.0 ps, at most 50 (34.0 ps)
clock slew at TT                24.9 ps, at most 60 (25.4 ps)
static drop                     0.337% VDD, 0.339% VSS, at most 0.8%
                                (0.337%, 0.339%)
power at TT, with the slices    214.5 mW (214.5 mW)
cells, cell area                32,345, 4,464.0 um2 (32,041, 4,443.8 um2)
wire                            536,289 um (533,775 um)
==============================  =====================================================

Hold at FF is the thinnest figure: +2.5 ps on a scan input's path to the
first flop of its chain, which the functional mode times with the 40%
budget of the test ports.

5 The project's own checks
==========================

On this run's final stage, with the slice of run s09 (make
TOP_SLICE_STAGE=final with each target, 09:01 to 10:15 UTC):

======================  =======================================================
Check                   Result
======================  =======================================================
check-flat-timing       PASS: setup +3.9 ps (func, SS), hold +2.5 ps (func and
                        shift, FF), 85,243 endpoints
check-boundary-skew     PASS: worst -43.6 ps (result, slice_0 to return_0, FF),
                        dispatch +39.6 ps, credit -38.0 ps, result credit
                        +32.5 ps, all within 50
check-channels          PASS: 6.0000:1, channels 9.936 um, west channel 4.032 um
check-ir-levels         PASS: 0.661% VDD and 0.696% VSS summed (at most 2)
check-clock-slew        PASS: no clock-path slew limit in any SDC
formal-history          PASS: proof and both covers
top-scan-check          PASS: 8 chains of 4,903 to 4,907 flops, 33 bits
                        flushed through each (Icarus, 4,942 cycles)
top SLVT share          PASS: 21.5% of the top's own cells, 18.2% with the
                        slices (checks/vt_share.py)
======================  =======================================================

6 A release run, stopped
========================

A release run (make -k -j 3 signoff SIGNOFF_ARGS="--release -j 4") was
started from a clean clone of commit fcb2a86 with an empty build folder at
06:25 UTC, beside this run. Its slice came out with run s09's setup and
hold (+3.9 ps, +7.4 ps) at 09:00. It was stopped at 09:16, in revision B's
ECO stage and the top's route stage, when the machine had 1 GB of its
47 GB free with both sign-off runs of this run going. It is not a release
run, and its partial results are not recorded elsewhere.

7 The top on revision C's views
===============================

The final stage again on this run's routed database, with revision C's
slice views and GDS, and its three timing views (the recipe of
flow/revisions.mk, run by hand, 4 threads, 09:00 to 09:15 UTC). Then
signoff run signoff/rls_top_c.toml -j 4 --record, 10:16 to 11:38 UTC. A
first run without --record (09:15 to 10:15) had passed 27 checks, frozen,
lvs and routing among them, and was stopped in drc so that the recorded run
could take its place; its record check would have compared run t10's
figures.

.. code-block:: text

   PASS  lock, size, structure, design, placement, frozen, equiv, crossings,
         bench, grid, parasitics, electrical, slack, corners, power, coverage,
         constrained, clocks, exceptions, sdc, rtl, routing, macros, lvs, ir,
         gatesim, mutants, drc, levels, goals: 30 checks
   N/A   antenna, rebuilt, faults; record (14 figures written)
   SIGNOFF PASS rls_top_c: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +36.5 ps and hold +2.5 ps, as on the base top, and 214.6 mW with
revision C's slices. The frozen check compares it with the base top's
layout, from which it differs in nothing but the slice's views and GDS.

8 Hand-off
==========

make TOP_SLICE_STAGE=final top-handoff wrote the base top's three timing
views (ending at 09:28 UTC, beside the sign-off runs), and make
TOP_SLICE_STAGE=final handoff collected the base and revision C views of
both levels from runs s09, e04 and this run, with the SPEF of each level's
sign-off run (11:39 to 11:40 UTC): 64 files and their manifest in
build/handoff. The hand-off folder is not committed; it rebuilds from the
committed flow.
