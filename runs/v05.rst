.. ===========================================================================
.. v05.rst : release run on commit 33bad63 (record of its first 3 h 40 min)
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
it ran, from its log and build folder up to 06:00 UTC; the run had not
ended. Beside it ran the probes of run g02 (runs/g02.rst), the CI run of
commit 33bad63 and the memory watcher of run v03, which lowers the
priority of revision B's and C's branch. One of g02's stages was held for
14 minutes so that this run's slice route kept its memory (about 24 GB).
The top's route stage of this run was set to a lower priority (nice 5)
from 04:57 UTC, while g02's routed repair ran.

2 What it showed by 06:00 UTC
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

Revision B's ECO change stage had run 1 h 43 min by 06:00 UTC (its whole
branch took 1 h 13 min in v04), at the lower priority that the watcher
gives that branch.

3 Not recorded here
===================

The run's end, its verdicts for revisions B and C, the top and the top
on revision C, the own checks and the hand-off: the run had not ended
when this record was written.
