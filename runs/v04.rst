.. ===========================================================================
.. v04.rst : release run on commit cfc2575
.. ===========================================================================

=====================================================================
Run v04: release run on commit cfc2575, the top short on one wire
=====================================================================

1 What was run
==============

A clean clone of the repository at commit cfc2575, beside the working
checkout (so that the lock check applies), with an empty build folder, on
this machine (15 cores, 47 GB, 16 GB of swap), signoff 1.6d:

.. code-block:: text

   make -k -j 3 signoff SIGNOFF_ARGS="--release -j 4"

It started at 19:49:17 UTC and ended at 01:15:22 UTC (5 h 26 min of wall
clock, from /usr/bin/time). Its last line: ``signoff: FAIL in signoff-top
signoff-top-c``. Every build stage had ended by 00:12:59; the two tops'
sign-off runs, the own checks and the hand-off followed.

Beside it ran only the probes of section 5, at a lower OOM priority, and
the memory watcher of run v03, which lowers the priority of revision B's
and C's branch and would hold a slice ECO stage while the top's routed
repair ran with under 3 GB free. It held none.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS rls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_slice_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL rls_top (not signed off): 27 passed; failed: routing, lvs, electrical;
                not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL rls_top_c (not signed off): 28 passed; failed: routing, lvs, electrical;
                not applicable: antenna, rebuilt, faults

=================  ==========  ==========  =========  ========  ==========================
Level              Setup (ps)  Hold (ps)   Power mW   Cells     Sign-off ended (UTC)
=================  ==========  ==========  =========  ========  ==========================
rls_slice          +8.1        +8.4        45.95      62,627    22:04:15
rls_slice_b        +7.0        +4.5        45.96      62,900    23:09:30
rls_slice_c        +5.7        +3.3        45.97      62,982    00:16:18
rls_top            +22.0       +16.2       214.50     32,728    00:56:29
rls_top_c          +22.0       +16.2       214.59     32,728    01:14:32
=================  ==========  ==========  =========  ========  ==========================

The slice and both revisions are SIGNOFF PASS at the release bars, with
the lock check (29, 30 and 30 checks). Revision B resized 74 cells and
revision C 26 (frozen check's figures), and neither moved a cell, against
the goal of at most 1% of the slice's cells.

The top's lock, slack, record, levels, drc, grid and ir checks passed; it
fails on 7 shorts of one wire (routing and lvs, section 4.1) and on slew at
2 pins (electrical, section 4.2). The top on revision C fails on the same
three items of the same layout, and passes frozen (21 of 21 items) against
the base top. Other figures: 4,495.3 um2, prediction
port skew 19.3 ps, clock slew 24.3 ps at TT, static drop 0.339% (VSS).

==========================  ===========  ==================================================
Step                        Ended (UTC)  Result
==========================  ===========  ==================================================
xcheck-final                19:49:23     X CHECK PASS
slice-scan-check            21:35:31     SCAN SHIFT PASS (4 chains)
slice-vt-check              21:35:35     VT SHARE PASS
slice-b-scan-check          23:10:27     SCAN SHIFT PASS (4 chains)
slice-c-scan-check          23:57:53     SCAN SHIFT PASS (4 chains, 8,629 flops)
top-scan-final              00:08:20     SCAN SHIFT PASS (8 chains, 4,903 to 4,907 flops)
top-vt-check                00:08:30     VT SHARE PASS
own-checks-final            01:01:42     exit 0: flat timing (setup +8.1 ps, hold +8.3 ps
                                         at FF), boundary skew (45.5 ps at worst), channels,
                                         summed IR (0.660% VDD, 0.698% VSS) and the
                                         forwarding proof pass
handoff-final               01:15:27     64 files with the checksum manifest, for the base
                                         and for revision C
==========================  ===========  ==================================================

3 Build stages
==============

=====================================  ===========
Stage written                          Time (UTC)
=====================================  ===========
slice synthesis                        19:50:49
slice route                            20:43:48
slice routed repair                    21:30:46
slice GDS                              21:32:13
slice views                            21:34:55
top synthesis                          21:35:14
top clock tree                         21:38:47
top route                              22:20:35
revision B GDS and views               22:48:16
top routed repair                      23:54:42
revision C GDS and views               23:57:16
top GDS                                23:59:31
top timing views and hand-off GDS      00:00:39
top on revision C, GDS and views       00:12:59
=====================================  ===========

Every build stage had ended 4 h 24 min after the start, and the sign-off
runs of the two tops ran side by side after it.

The slice's stages before the clock tree wrote run s09's databases again,
byte for byte (synthesis netlist and placed database, by sha256). Its
clock tree database holds 61,362 cells, as the three repeat runs of the
clock tree stage without buffer removal did (runs/v03.rst, section 4).
Its routed slice is not run s10's, though: 62,627 cells against 62,655,
with setup +8.1 ps against +6.0 ps before the threshold swaps, and no swap
needed in either. Run s10 was built in a scratch clone whose clock tree
stage was one of those three runs; its route stage and routed repair were
not compared with this run's, since s10's build folder is gone.

==========================  ================  =================  ==============
Slice, flow's figures       clock tree        routed repair      final
==========================  ================  =================  ==============
setup WNS (ps)              -5                -17                +8
hold WNS (ps)               +8                -21                +8
cells                       61,362            62,627             62,627
==========================  ================  =================  ==============

The layout pictures of the routed slice and top, runs/v04_slice_final.png
and runs/v04_top_final.png, were drawn by ``make STAGE=final
slice-picture`` and ``make TOP_SLICE_STAGE=final STAGE=final top-picture``
on copies of this run's final databases.

4 The top
=========

The top's routed repair ran its two rounds:

.. code-block:: text

   round 0: setup WNS 20.4 ps on 0 endpoints, hold WNS -4.5 ps on 12, 108 slew pins, 61 nets over 32 loads, 7 DRC, 8 clock delays due
   round 1: setup WNS 7.9 ps on 0 endpoints, hold WNS 2.4 ps on 0, 37 slew pins, 1 nets over 32 loads, 7 DRC, 1 clock delays due
   round 2: setup WNS 12.9 ps on 0 endpoints, hold WNS 16.2 ps on 0, 2 slew pins, 1 nets over 32 loads, 7 DRC, 0 clock delays due

The core clock's registers spread over 43.5 ps at SS in the flow's last
extraction (the routed repair's clock group report), against 77.8 ps in
run t11 and the 50 ps aimed at; srs_clk's over 37.4 ps.

4.1 Seven shorts on one wire across slice_2
-------------------------------------------

The route stage left 7 violations, all on one net,
zone_repeater_497_net: a wire from a repeater north of slice_2 (3.8,
441.5 um) down the west channel to a west pin buffer beside slice_3 (2.5,
234.9 um). Both rounds of routed repair gave it the route stage's guides,
as they give every wire across the slices, and the detailed router left
the same 7 there each time. Sign-off reads them as 7 shorts in routing
(M2 to M6 against slice_2's obstruction, M6 against VDD) and one short
of VDD to that net in lvs.

The route stage's global router (CUGR) gave that net an M7 guide over
slice_2 2.8 um east of its west edge, from 263 to 400.7 um, and at 400.1
um guides down through M6 and M5 to M4 and west across the edge, inside
the slice's obstruction of M1 to M6 and beyond the M7 strip that the flow
obstructs along each west edge (route(west_m7_um), 1.8 um, up to the next
gcell boundary). A count of the guides below M7 that lie inside a slice,
beyond the gcell row or column of each of its edges, reads 1 net on this
run's route database and 0 on run t10's, whose route stage had no
violation.

4.2 Two slew pins
-----------------

At SS, pin_buffer_23/A reads 0.3356 ns and zone_tap_304/A 0.3206 ns,
against 0.32; the first also misses at TT (0.3294) and FF (0.3263). Both
are inputs on wires across the slices, each driven by a BUFx16f, the
strongest master that the routed repair gives such a repeater:

- zone_repeater_1783 stands in the channel south of slice_2 at x = 82.1
  um and drives only pin_buffer_23, a west pin buffer beside slice_2 at
  (2.5, 432.5) um: about 243 um of wire, 80 um of it west along the
  channel;
- zone_repeater_304, north of slice_2 at (122.0, 442.0) um, drives
  zone_tap_304 south of it at (122.3, 266.0) um: 176 um straight across
  the slice.

Run t11's worst slew was 0.315 ns, on a wire of the same kind, so these
wires stand at the limit by their length rather than by chance. Their
repeaters stand where the crossing plan put them (insert_zone_repeaters
in zones.tcl takes the mean x of the pins at and beyond the band), and the
first one's pin has since moved to a west pin buffer. Neither was changed
after this run.

5 Probes and the change that follows
====================================

Run in a scratch clone of the working checkout with a copy of this run's
top clock tree database and slice views, at a lower OOM priority than the
release run's processes.

- The guide count of section 4.1 (slice_guide_nets, now in
  flow/rls_top/routing.tcl), on this run's route database: 1 net; on run
  t10's: 0.
- The route stage's global route, run again on this run's clock tree
  database: CUGR's overflow of 244 and the one net again.
- Three ways to give that net other guides:

  - FastRoute over the whole design with 50 congestion iterations, CUGR's
    guides then restored on every other net: stopped after 25 minutes,
    still iterating;
  - an incremental FastRoute route of the net alone, marked by a pin's
    disconnection and connection again: it rerouted 0 nets, and the net
    kept its guide inside the slice;
  - FastRoute over the whole design with 5 congestion iterations and
    every layer under M7 closed over the slices, then CUGR's guides
    restored on every other net: 85 s, and 0 nets with a guide inside a
    slice. The net's new guides stay in the west channel (x from 1.14 to
    2.85 um), with M7 over 348 to 409 um and M3 over 277 to 348 um.

- The route stage with the third way (commit 693e703's route.tcl, 8
  threads, 00:24 to 01:07 UTC): detailed routing ended with 0 violations,
  setup +13 ps and hold -4 ps in the stage's global-route estimate, 29,239
  cells.

The routed repair and sign-off have not been run on that route stage.

Commit 693e703 makes the third way the route stage's mend
(mend_slice_guides, route(mend_iterations) = 5): the stage fails if a net
still has a guide inside a slice after it. The routed repair counts such
nets in each round, and its wires across the slices keep the route
stage's guides as before. The two slew pins of section 4.2 have no change
yet.
