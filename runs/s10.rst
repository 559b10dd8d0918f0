.. ===========================================================================
.. s10.rst : slice and revisions B and C from an empty build folder
.. ===========================================================================

===================================================================
Run s10: the slice and revisions B and C from an empty build folder
===================================================================

1 Run
=====

A clone of the repository beside the working checkout, with an empty build
folder, on a machine of the same kind as before (15 cores, 47 GB) that had
no build of the project. The slice's branch was started at commit 64f8166
with ``make -k signoff-build-c`` at 19:56 UTC on 28 December, and the clone
was moved on to the later commits of that day while it ran. Those commits
changed none of the slice's stamped inputs (its RTL, constraints, flow
scripts and settings), so no slice stage ran twice. A 16 GB swap file was
added at 22:44 UTC, when the slice's sign-off, revision B's ECO stage and
the top's route stage left 3 GB free.

The sign-off steps were started from the same build folder as each layout
was built, with the commands of ``make signoff`` and ``SIGNOFF_ARGS="--release
-j 4"``.

2 Results
=========

===============================  ===========  =====================================================
Step                             Ended (UTC)  Result
===============================  ===========  =====================================================
slice route stage                21:11        0 violations, utilization 45.7% (8,549 um2)
slice routed repair              22:08        677 hold buffers, 0 DRC
slice final stage and views      22:15        27 threshold swaps, utilization 46.2% (8,641 um2)
slice-floor-check                22:16        0 misses (utilization, keep-outs, pins, layers, scan)
slice-scan-check                 22:20        SCAN SHIFT PASS, 4 chains of 2,156 to 2,157 flops
slice-vt-check                   22:20        VT SHARE PASS, SLVT 17.5%
signoff-slice                    22:46        SIGNOFF PASS rls_slice at the release bars, 29
                                              passed (lock and record among them)
xcheck-final                     22:46        X CHECK PASS
signoff-slice-b                  01:50        SIGNOFF PASS rls_slice_b at the release bars, 30
                                              passed (goals among them); setup +4.2 ps, hold +3.3 ps
slice-b-scan-check, floor check  01:52        SCAN SHIFT PASS, 0 misses
signoff-slice-c                  02:14        SIGNOFF PASS rls_slice_c at the release bars, 30
                                              passed (goals among them); setup +5.3 ps, hold +1.2 ps
slice-c-scan-check, floor check  02:16        SCAN SHIFT PASS, 0 misses
===============================  ===========  =====================================================

.. code-block:: text

   SIGNOFF PASS rls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_slice_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

The slice's figures at sign-off: setup +6.0 ps at SS, hold +5.1 ps at FF,
45.97 mW at TT, static IR drop 0.62%, 62,635 cells, 8,555 um2 of cells, 0
router and 0 DRC violations, 109 update cycles.

3 Repeat
========

The slice did not repeat run v05's on this machine. Synthesis gave 56,967
cells against v04's and v05's 56,964 in the flow's count (the sign-off
command's count is 56,964 in both), and the sign-off figures moved from
+8.1 ps setup and +8.4 ps hold to +6.0 and +5.1 ps. The databases of v05
were not kept, and their sha256 were not recorded, so the first stage that
differs is not known. The sha256 of this run's databases are kept here for
the next repeat test:

.. code-block:: text

   6845a0a7cb54805f1c00ce566967dac3e51f8a271b3983e2f7321e7d2f55701d  synth/rls_slice.v
   1362feffe5ca20d39eb63738711915c235853243064a6926a02a9dc7bf065417  global/rls_slice.odb
   2f471b8e2f5f02878cace7c65770e90226cabc9df23b762ee748f5cea9a952c8  cts/rls_slice.odb
   9f6e48c038ee03a6f8aa76582181ec5c2b4b5f5411d8911761c093583ecb6a3b  route/rls_slice.odb
   109efc61de0a2ac812141e7ffe1973af563b4bfd46263d81ba57ef6dcf281563  eco/rls_slice.odb
   5e77f8e012c883da6e02527823e3e3368d716bf9e41115b133e568c55f60e130  final/rls_slice.odb

4 Placement figure
==================

The floorplan check's utilization at each stage of this run gave the
placement figure of the specification (section 7): 42.6% after the
floorplan, 42.7% (7,997 um2) at global placement, 43.0% at placement, 45.6%
after the clock tree, 45.7% (8,549 um2) at the route stage and 46.2% at the
final stage.

5 Not run or not ended
======================

The picture of the final slice is ``runs/s10_final.png``.
