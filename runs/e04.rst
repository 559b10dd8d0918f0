.. ===========================================================================
.. e04.rst : revision C, ECO 2 on revision B of run e03
.. ===========================================================================

==================================================
Run e04: revision C, saturation flag on run e03
==================================================

1 Change
========

Revision C was built again from the routed database of revision B (run
e03), with the same patch and stages as run e02 (make eco-layout-c). The
cone search found the same 79 cells and four new registers, and the stage
added them with the port buffer of res_data[162] (84 instances), removed
the two cells that tied the port low, and hung the new registers on the
clock leaves and scan hops of their nearest registers:

.. code-block:: text

   eco: result_stage/word\[162\]$_DFFE_PP_ on leaf clknet_leaf_283_core_clk_regs, scan after result_stage/word\[142\]$_DFFE_PP_
   eco: sequencer/token_saturation$_DFFE_PP_ on leaf clknet_leaf_283_core_clk_regs, scan after result_stage/word\[162\]$_DFFE_PP_
   eco: sequencer/saturation_flag\[1\]$_SDFFE_PN0P_ on leaf clknet_leaf_346_core_clk_regs, scan after sequencer/phase\[3\]$_DFF_P_
   eco: sequencer/saturation_flag\[0\]$_SDFFE_PN0P_ on leaf clknet_leaf_346_core_clk_regs, scan after sequencer/saturation_flag\[1\]$_SDFFE_PN0P_

Every signal net was routed again (no violation). After extraction five
paths were within the 5 ps margin (setup WNS -10.8 ps). The threshold-swap
step, with the clock tree kept, swapped 27 gates and then the launch
register gen_lane[1].lane_unit/operand_a_im[4] (LVT to SLVT), which left
setup at +5.5 ps and hold at +5.4 ps in the flow's extraction.

2 Result
========

=====================================  ===============  ===============
Figure                                 e03 (B)          e04 (C)
=====================================  ===============  ===============
cells, routed                          62,810           62,892
instances added by the ECO             --               84 (4 registers)
cells removed by the ECO               --               2
cells resized (threshold swaps)        --               28
cells moved                            --               0
nets whose pins changed                --               115
nets routed again (sign-off figure)    --               31,296
router violations                      0                0
setup WNS, sign-off (ns)               +0.0040          +0.0008
hold WNS, sign-off (ns)                +0.0093          +0.0054
worst clock pin slew at TT (ps)        34.1             34.8
=====================================  ===============  ===============

Beyond the change's own cells, 28 cells were resized and none moved, 0.04%
of the slice's cells against the goal of 1%. Sign-off reads setup 4.7 ps
worse than the flow's extraction on this revision, so the margin left is
0.8 ps. The picture marks the new cells in black (runs/e04_revision_c.png).

3 Sign-off
==========

The first run (--record) passed every check but clocks, which failed only
because signoff/pending still held revision C's row of the base's old clock
pin. With the row removed, the second run ended:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
         note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS rls_slice_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

The scan shift simulation of revision C's routed netlist (make
slice-c-scan-check) passed on all four chains, of 2,157, 2,156, 2,158 and
2,158 flops.

4 Not run
=========

The top's sign-off on revision C's views waits for the top's routed
database on the new slice.
