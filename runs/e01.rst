.. ===========================================================================
.. e01.rst : revision B, ECO 1 on the routed slice of run s08
.. ===========================================================================

===============================================
Run e01: revision B, update skip on run s08
===============================================

1 Change
========

ECO 1 (eco/eco1_update_skip.patch) changes one line of the sequencer: the
write-back enable of a SAMPLE is now also gated by its below-threshold
term. Synthesis of the patched RTL gives the enable registers
sequencer/writeback_enable[0] and [1] a new input cone. The ECO stage
(make eco-layout-b) read that netlist, traced both registers' inputs back
to registers, ports and macros of the base layout, and found 281 cells and
no new register, since the SNR comparison has no net of its own in the base
netlist and is copied with the cone. It then added the cells to the routed
base database of run s08, moved the two registers' D pins to the new cones,
removed the 8 cells of the old cones that drove nothing else, and placed the
new cells at the mean of their neighbours with every other cell locked.

2 Routing
=========

The detailed router was first given guides for the 374 changed nets only.
On a trial on run s07 it still walked the whole block and left hundreds of
violations on the kept wires (section 2 of the record of run s08), so the
stage routes every signal net again from new guides. That took about 45
minutes on 8 threads and ended with no violation. The run was stopped twice
by the machine's memory limit while other runs were active, and was run a
third time alone.

3 Result
========

=====================================  ===============  ===============
Figure                                 s08 (base)       e01 (B)
=====================================  ===============  ===============
cells, routed                          62,535           62,808
cells added by the ECO                 --               281
cells removed by the ECO               --               8
cells moved or resized by the stage    --               0
nets whose pins changed                --               374
nets routed again                      --               every signal net
router violations                      0                0
setup WNS, flow extraction (ns)        +0.0051          -0.0008
hold WNS, flow extraction (ns)         +0.0099          +0.0056
=====================================  ===============  ===============

The setup miss of 0.8 ps is on a lane multiplier path far from the new
cells (gen_lane[1].lane_unit/operand_a_im[4] to partial_ii_low[23]) whose
cells are all SLVT already, so the threshold-swap step found nothing to
swap. The full reroute moved that path's wires. The layout picture marks the
new cells in black (runs/e01_revision_b.png): most stand between the
reciprocal unit and the sequencer, and a few beside the configuration bank,
whose threshold registers the copied comparison reads.

4 Sign-off
==========

Only the logic checks of revision B's sign-off were run (--only
equiv,structure,frozen,goals), since the machine's memory did not allow a
whole run beside the ECO 2 stage:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   figures: cells_added 281, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 41426

The final netlist is proved equal to the synthesis of the patched RTL, and
the clock tree, pins, pin order and outline are those of run s08. The goals
on cells_moved and cells_resized (at most 625, 1% of s08's cells) are met;
the goals check itself failed only on the figures that the left-out checks
measure. A whole sign-off run of revision B followed once the ECO 2 stage had
routed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000799 ns (at least 0), gen_lane[1].lane_unit/operand_a_im[4]$_DFF_P_/QN to gen_lane[1].lane_unit/partial_ii_low[23]$_DFF_P_/D
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 98.911 ps (at most 60), queue/gen_entry[1].data[389]$_DFF_P_/CLK; 1 of 8625 pins over
   SIGNOFF FAIL rls_slice_b (not signed off): 27 passed; failed: slack, clocks, record

Both misses come from the full reroute, not from the new cells: the lane
path is 0.8 ps short, and the base's one open clock pin went from 80.7 to
98.9 ps. Both stand in signoff/pending. The record check fails because no
figures of revision B have been recorded yet (--record was not run).
