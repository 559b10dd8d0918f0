.. ===========================================================================
.. t13.rst : run t12's routed top through the slew patch stage
.. ===========================================================================

============================================================
Run t13: run t12's routed top through the slew patch stage
============================================================

1 What was run
==============

Run t12's top (the ingest reset mends, on run s10's slice views) failed
its release sign-off on one slew pin, zone_repeater_905/A, at 0.3226 ns
at SS against 0.32 (runs/t12.rst). Run t13 takes t12's routed repair
database, in the same clone and build folder, through a new patch stage
(``flow/rls_top/patch.tcl``, commit db63a37) and the stages after it, 8
threads:

- ``make TOP_SLICE_STAGE=final top-final top-handoff top-final-c
  top-views-c`` from 03:25 UTC on 29 December: the patch stage (03:25 to
  03:26), the final stage (to 03:32) and the hand-off views (to 03:34).
  The same command then began revision B's ECO stage, since commit db63a37
  had also edited the rules of the top on revision C in
  ``flow/revisions.mk``, a file in the stamps of the slice's revisions. It
  was stopped in the ECO stage's first step, which had written only its
  log.
- Commit a79a74a moved those rules to ``flow/rls_top_c.mk``. The
  revisions' ECO stamps were then written again (``make`` of the two stamp
  files), and the ECO database, GDS and abstract of revisions B and C
  touched in that order, so that make took them as current. Their content
  is run s10's: they were not built again, and their sign-off runs are
  s10's.
- ``make TOP_SLICE_STAGE=final top-final-c top-views-c``, 03:35 to 03:42:
  the top's final stage and views on revision C.
- ``signoff run signoff/rls_top.toml --record --only timing -j 4`` and the
  same for ``rls_top_c``, which renewed their timing figures in
  runs/signoff.csv (commits 90f8a33 and 46f88a5).
- The release sign-off runs ``make -o signoff-slice TOP_SLICE_STAGE=final
  signoff-top SIGNOFF_ARGS="--release -j 6"`` from 03:44 and ``make -o
  signoff-slice-c TOP_SLICE_STAGE=final signoff-top-c
  SIGNOFF_ARGS="--release -j 6"`` from 03:55.

The floorplan to routed repair stages were not run again: their inputs are
those of run t12, whose databases the build folder holds.

2 The slew pin
==============

zone_repeater_904 (BUFx16f, LVT) drives zone_repeater_905 (BUFx12f) 178
um south of it, across slice_1. Both stand at x = 76.84 um, but the
wire's M7 run lies at x = 98.64 um, 21.8 um east, with 21.6 um of M6 at
the driver's end and 21.8 um of M4 at the load's end (the wire read from
t12's final database). The neighbouring wires of the same chain
(zone_repeater_903_net, 905_net, 906_net, 907_net) have at most 3.6 um of
wire on other layers than M7. Why the detailed router took a track that
far east was not read.

The slew at zone_repeater_905/A was measured in a scratch session on t12's
final database and parasitics, at the slow corner, with one master changed
at a time:

===========================================  ===========================
Change                                       zone_repeater_905/A, SS
===========================================  ===========================
none                                         322.57 ps
driver BUFx16f SLVT (same footprint)         318.38 ps
driver BUFx24 LVT                            316.09 ps
driver BUFx24 SLVT                           313.11 ps
load BUFx8 LVT (906/A then 126.1 ps)         312.11 ps
load BUFx4f LVT                              313.22 ps
load BUFx12f SLVT                            323.16 ps
driver SLVT, load BUFx12f SLVT               318.96 ps
driver SLVT, load BUFx12f RVT                317.80 ps
===========================================  ===========================

The slew is set by the wire: the fast corner read 312.4 ps with the same
cells. The BUFx12f's input (2.26 fF against 0.82 fF for a BUFx8) and the
driver's strength move it by a few ps each. Every change but the flavour
swap needs another footprint, and with it a new route of both wires,
which can take another track. The patch stage therefore changes only
flavours, which keep footprints and pins, so that the routed database
keeps every wire and only the GDS changes.

3 The patch stage
=================

The stage extracts the routed repair's database, lists every load pin over
320 ps (the kit's Liberty limit, which sign-off reads too: both read
322.57 ps at this pin on t12's final database), checks the count against
OpenSTA's, and changes each such pin's driver to the SLVT flavour of its
master. It fails if a pin stays over the limit or setup or hold slack turns
negative. A second session makes the listed swaps on the routed database
and saves it, since extraction drops the detailed router's patches from the
session's database. ``build/rls_top/patch/patch.rpt``:

.. code-block:: text

   before: 1 load pins over 320.0 ps, setup WNS 34.6 ps, hold WNS 11.1 ps
   zone_repeater_905/A: 322.57 ps -> 318.38 ps, driver zone_repeater_904 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
   after: 0 load pins over 320.0 ps, setup WNS 34.6 ps, hold WNS 11.1 ps

The final stage then reported no slew, capacitance or fanout violator, setup
+35 ps and hold +11 ps at the flow's corners, 32,519 cells, 4,480.2 um2 and
20.8% SLVT, on the base top and on revision C alike. The pin keeps 1.6 ps
below the limit.

4 Sign-off
==========

Both runs ended SIGNOFF PASS at the release bars, with the record check
comparing against the figures that the ``--record`` runs had written:

.. code-block:: text

   rls_top, 03:44 to 04:40 UTC (excerpt)
   PASS  electrical   13 of 13 items passed, 539 s
   PASS  slack        42 of 42 items passed, 561 s
   PASS  routing      6 of 6 items passed, 836 s
   PASS  drc          3 of 3 items passed, 3386 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_refresh_cycles=3488 synth_cells=19408 die_area_um2=1.2459e+05 core_area_um2=1.2393e+05 cell_area_um2=4480.2 wire_length_um=5.3284e+05 power_mw=214.53 period_ns=1 setup_slack_ns=0.058004 hold_slack_ns=0.011148 timed_endpoints=24056 exceptions=17 excepted_endpoints=654 max_delays_ns=17.25
   SIGNOFF PASS rls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   rls_top_c, 03:55 to 04:48 UTC (excerpt)
   PASS  frozen       21 of 21 items passed, 282 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_refresh_cycles=3488 synth_cells=19408 die_area_um2=1.2459e+05 core_area_um2=1.2393e+05 cell_area_um2=4480.2 wire_length_um=5.3284e+05 power_mw=214.6 period_ns=1 setup_slack_ns=0.058004 hold_slack_ns=0.011148 timed_endpoints=24056 exceptions=17 excepted_endpoints=654 max_delays_ns=17.25
   SIGNOFF PASS rls_top_c: 31 passed; not applicable: antenna, rebuilt, faults

Figures of the base top's run (the top on revision C read the same, but
for 214.6 mW):

- worst slew 0.3184 ns at SS, 0.3131 ns at TT, 0.3113 ns at FF, all at
  zone_repeater_905/A; worst capacitance 16.04 fF of 23.04;
- setup +58.0 ps at SS, from pred_tready to
  result_output/pred_tdata[5]; next +61.2 and +72.9 ps on the same port;
- hold +11.1 ps at FF, return_3/south_data[97] to the output FIFO's SRAM;
- IR drop 0.337% (VDD) and 0.338% (VSS) at the history SRAMs, against 0.8;
- core_clk port skew 22.9 ps at SS, srs_clk 19.2 ps; clock slew 34.0 ps
  at TT;
- 0 shorts, 0 routing violations, 0 open nets of 33,718;
- 29 of 30 and 20 of 20 mutants caught (top mutant 4, the lane's
  accumulator updated when not valid, survives as before: doc/verification,
  section 5); line coverage 98.2%, branch coverage 97.0%.

5 The project's own checks
==========================

``make TOP_SLICE_STAGE=final own-checks``, through the sign-off step
own-checks-final. Its first run, 04:45 to 04:58, failed flat timing and
boundary skew: every flat session stopped with "can't set check: variable
is array", since the slice's setup, which the check sources, now holds its
floorplan targets in an array named ``check`` and the check's slack loop
used that name (commit d0d2714 renames the loop's variable). The second
run, 04:58 to 05:05, passed every check:

.. code-block:: text

   pass  setup/func/slow              WNS +6.3 ps, TNS 0.0 ps, 0 of 85237 endpoints failing
   pass  hold/func/slow               WNS +7.4 ps, TNS 0.0 ps, 0 of 85237 endpoints failing
   pass  hold/func/fast               WNS +5.0 ps, TNS 0.0 ps, 0 of 85237 endpoints failing
   FLAT TIMING PASS
   pass  skew/func/slow/dispatch      worst +41.8 ps over 1668 pairs (limit 50)
   BOUNDARY SKEW PASS
   CHANNELS PASS
   pass  sum/VDD                0.665% (at most 2): 0.583 in rls_slice and 0.082
   pass  sum/VSS                0.702% (at most 2): 0.620 in rls_slice and 0.082
   IR LEVELS PASS
   pass  history_forward/prove
   pass  history_forward/cover

The top's scan shift (SCAN SHIFT PASS, 7 chains, the longest 4,904 flops)
and SLVT share (17.9% with the slices, at most 28%) passed on the patched
top, 05:04 to 05:07. Every step of ``make signoff`` (17) now has exit
status 0 in this build folder: the slice's and revisions' steps from run
s10, the top's from this run.

6 Hand-off
==========

``make handoff-final`` (its sign-off prerequisites given as made), 05:08
to 05:09 UTC: 64 files and their manifest in ``build/handoff``, for the
base and for revision C.

7 Repeat of the patch and final stages
======================================

The patch stage (both steps) and the final stage were run again, 05:15 to
05:23 UTC, by their scripts at commit 24ae487 in a scratch build folder
that held only a copy of t13's routed repair database, on the same slice
views and GDS, 8 threads. Against t13's build folder: the swap list,
patch.rpt, the patched and final databases, DEF, netlist and figures are
byte-identical; the SPEF differs only in its ``*DATE`` line; the GDS
differs in 1,350 bytes and KLayout's LayoutDiff reads both files as
identical (226 cells, the same shapes). Signoff was not run on the repeat.
