.. ===========================================================================
.. e03.rst : revision B, ECO 1 on the signed-off slice of run s09
.. ===========================================================================

==================================================
Run e03: revision B, update skip on run s09
==================================================

1 Change
========

Revision B was built again from the routed database of run s09, the slice
that passed sign-off, with the same patch and stages as run e01 (make
eco-layout-b). The cone search found the same 281 cells and no new
register for the two write-back enable registers, and the stage removed the
same 8 cells of the old cones. Every signal net was routed again from new
guides (about 40 minutes on 8 threads, no violation). A first attempt was
stopped by the machine's memory limit while a sign-off run and a top run
were active, and was run again.

After extraction nine paths were within the 5 ps margin (setup WNS -7.4 ps).
The threshold-swap step, with the revision's clock tree kept, swapped 30
gates in two rounds and then, with a lane path left at +3.2 ps whose gates
were all SLVT, its launch register gen_lane[1].lane_unit/operand_a_im[8]
(SDFHx1 from LVT to SLVT, its hold paths still above the margin).

2 Result
========

=====================================  ===============  ===============
Figure                                 s09 (base)       e03 (B)
=====================================  ===============  ===============
cells, routed                          62,537           62,810
cells added by the ECO                 --               281
cells removed by the ECO               --               8
cells resized (threshold swaps)        --               31
cells moved                            --               0
nets whose pins changed                --               374
nets routed again (sign-off figure)    --               41,198
router violations                      0                0
setup WNS, sign-off (ns)               +0.0039          +0.0040
hold WNS, sign-off (ns)                +0.0074          +0.0093
worst clock pin slew at TT (ps)        35.1             34.1
=====================================  ===============  ===============

Beyond the change's own cells, 31 cells were resized and none moved, 0.05%
of the slice's cells against the goal of 1%. The picture marks the new
cells in black (runs/e03_revision_b.png).

3 Sign-off
==========

The first sign-off run of revision B (--record) ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        4 of 4 items passed
   FAIL  slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row rls_slice_b:slack:setup/func/SS: remove the row
   ERROR routing      5 of 6 items passed
         error rules: openroad exited with -9
   FAIL  clocks       10 of 11 items passed
         fail pending/slew/*: nothing fails under the pending row rls_slice_b:clocks:slew/*: remove the row
   SIGNOFF FAIL rls_slice_b (not signed off): 26 passed; failed: routing, slack, clocks

Both misses of run e01 are gone, and the two pending rows were removed. The
routing check's own router was stopped by the memory limit, since the
revision C stage was routing at the same time; it is a failure of that run,
not a result. With the rows removed, a second whole run, started once that
stage had finished routing, ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS rls_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The scan shift simulation of revision B's routed netlist (make
slice-b-scan-check) passed on all four chains.
