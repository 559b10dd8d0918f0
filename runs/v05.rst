.. ===========================================================================
.. v05.rst : release run on commit 33bad63 (record of its first 5 h)
.. ===========================================================================

==========================================================================
Run v05: release run on commit 33bad63, the slice repeated byte for byte
==========================================================================

1 What was run
==============

A clean clone of the repository at commit 33bad63, beside the working
checkout (so that the lock check applies), with an empty build folder, on
this machine (15 cores, 47 GB, 16 GB of swap), signoff 1.6d:

.. code-block:: text

   make -k -j 3 signoff SIGNOFF_ARGS="--release -j 4"

It started at 02:21:35 UTC on 28 December. This record was written while
it ran, from its log and build folder up to 06:55 UTC; the run had not
ended. Beside it ran the probes of run g02 (runs/g02.rst), the CI run of
commit 33bad63 and the memory watcher of run v03, which lowers the
priority of revision B's and C's branch. One of g02's stages was held for
14 minutes so that this run's slice route kept its memory (about 24 GB).
The top's route stage of this run was set to a lower priority (nice 5)
from 04:57 UTC, while g02's routed repair ran.

2 What it showed by 06:55 UTC
=============================

==========================  ===========  ==================================================
Step                        Ended (UTC)  Result
==========================  ===========  ==================================================
xcheck-final                02:21:37     X CHECK PASS
slice-scan-check            04:12:39     SCAN SHIFT PASS
slice-vt-check              04:12:45     VT SHARE PASS
signoff-slice               04:50:15     SIGNOFF PASS rls_slice at the release bars: 29
                                         passed (lock and record among them); setup
                                         +8.1 ps, hold +8.4 ps, 45.95 mW
==========================  ===========  ==================================================

Repeats. The slice's synthesis netlist and its floorplan, global
placement, placement, clock tree, route, routed repair and final
databases, and its LEF and slow Liberty views, have the sha256 of run
v04's (cfc2575, same slice flow); only the GDS differs, by its header.
The top's synthesis netlist and its floorplan, global placement,
placement and clock tree databases have the sha256 of run g02's, built at
8 threads in another clone and folder. The slice's routed repair and final
stage, and the top's stages up to the clock tree, thus gave the same
databases in two runs each.

The top's route stage (04:16 to 05:06 UTC) moved 710 repeaters and taps
off the M7 straps, with 55 pins left in a span (g02: 1,448 and 429, with
no one-site step). CUGR's overflow was 253 (g02: 222), and 35 wires
across the slices ran over their pins' half perimeter by more than 20 um
(g02: 23). The worst, zone_repeater_497_net, from a repeater beside the
west channel north of slice_2 (4.5, 441.6 um) to a west pin buffer beside
slice_3 (2.6, 235.0 um), ran 208 um over its 207 um half perimeter:
across slice_2 on M7 at x = 108 um and back along both channels on M4,
416 um of routed wire. Detailed routing ended with 0 violations. The
routed repair's first extraction read 217 pins over its slew margin (g02:
144). A wire of that length from one BUFx16f is not expected to meet the
0.32 ns slew limit at its load, and the routed repair keeps the route
stage's guides for every wire across the slices.

Commit dca5d40 takes the one-site step out of the moves, so that the
flow's route stage is run g02's, whose top went through routed repair
and sign-off (runs/g02.rst).

The top's routed repair (05:06 to 06:35 UTC) ran its two rounds:

.. code-block:: text

   round 0: setup WNS 12.9 ps on 0 endpoints, hold WNS -6.4 ps on 51, 217 slew pins, 61 nets over 32 loads, 0 DRC, 9 clock delays due
   round 1: setup WNS 11.5 ps on 0 endpoints, hold WNS -1.6 ps on 3, 19 slew pins, 1 nets over 32 loads, 0 DRC, 1 clock delays due
   round 2: setup WNS 11.6 ps on 0 endpoints, hold WNS 13.4 ps on 0, 1 slew pins, 1 nets over 32 loads, 0 DRC, 5 clock delays due

The top's GDS and hand-off views were written by 06:41 UTC. The top's
scan shift (SCAN SHIFT PASS, 06:50 UTC) and SLVT share (VT SHARE PASS,
06:46 UTC) passed. The top's sign-off run had not ended at 06:55 UTC, and
its electrical check had failed, on that wire:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 484 s
         fail slew/func/SS: 1 pins over; worst pin_buffer_39/A 0.3744 ns (at most 0.32)

with the same pin at TT (0.3687 ns) and FF (0.366 ns) and in shift. Its
routing, lvs, slack, grid, ir, power and lock checks, among 22 others,
had passed by then.

Revision B: SIGNOFF PASS rls_slice_b at the release bars, 30 checks, at
07:21 UTC (setup +7.0 ps, hold +4.5 ps, as in v04). Its ECO stage's
database and its final database and views have v04's sha256: the ECO
stage of revision B gave the same database in two runs. (Its synthesis
netlist of the patched RTL differs in its bytes from v04's; the ECO stage
reads it, and wrote the same database.)

Revision B's branch ran at the lower priority that the watcher gives it:
its patch to views took 2 h 34 min, 04:12 to 06:46 UTC (1 h 13 min in
v04), its sign-off run had started, and revision C's ECO change had
started by 06:55 UTC.

3 Not recorded here
===================

The run's end and its verdicts for revisions B and C, the top (its
electrical check had failed) and the top on revision C, the own checks
and the hand-off: the run had not ended when this record was written. It
was left running in its build folder.
