.. ===========================================================================
.. e02.rst : revision C, ECO 2 on revision B
.. ===========================================================================

=================================================
Run e02: revision C, saturation flag on run e01
=================================================

1 Change
========

ECO 2 (eco/eco2_saturation_flag.patch) adds a sticky flag per slot, carries
it with the retire token and the result word, and drives res_data[162],
which the base ties low. The ECO stage (make eco-layout-c) traced the port
back through revision C's synthesized netlist and found 79 cells and four
new registers: sequencer/saturation_flag[0] and [1],
sequencer/token_saturation and result_stage/word[162]. It added them to the
routed database of revision B with a port buffer for res_data[162] (84
instances in all), removed the two cells that tied the port low, placed the
new registers on the clock leaf of the nearest register (the word[162] and
token registers on clknet_leaf_283_core_clk_regs, the two flags on
clknet_leaf_346_core_clk_regs) and inside a scan hop of that leaf, and
legalized only the new cells. The first attempt stopped because word[162]
had no placed neighbour: all of its pins met new cells or the port. The
stage now also counts port pins as neighbours.

Every signal net was routed again, as for revision B (about 55 minutes on 8
threads, no violation). The threshold-swap step then swapped 10 cells of one
path that was 2.0 ps from failing, and left the clock tree alone, since the
revision keeps its start's tree. A first pass of that step had also swapped
two clock buffers, which the frozen check reported, and it was run again
with the tree kept.

2 Result
========

=====================================  ===============  ===============
Figure                                 e01 (B)          e02 (C)
=====================================  ===============  ===============
cells, routed                          62,808           62,890
instances added by the ECO             --               84 (4 registers)
cells removed by the ECO               --               2
nets whose pins changed                --               115
router violations                      0                0
threshold swaps                        0                10
setup WNS, flow extraction (ns)        -0.0008          +0.0066
hold WNS, flow extraction (ns)         +0.0056          +0.0083
=====================================  ===============  ===============

The layout picture marks the new cells in black (runs/e02_revision_c.png).

3 Sign-off
==========

The sign-off run of revision C (signoff/rls_slice_c.toml, with its [frozen]
table against revision B and the four new registers under except) ended:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        4 of 4 items passed
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 90.166 ps (at most 60), queue/gen_entry[1].data[389]$_DFF_P_/CLK; 1 of 8629 pins over
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL rls_slice_c (not signed off): 28 passed; failed: clocks, record
   figures: cells_added 84, cells_removed 2, cells_resized 10, cells_moved 0, nets_rerouted 30894,
            setup_slack_ns 0.003544, hold_slack_ns 0.008342, power_mw 46.0

Beyond the change's own cells, 10 cells were resized (the threshold swaps)
and none moved: 0.02% of the slice's cells, against the goal of 1%. The
bench's revision C runs, coverage, mutants and gate-level simulation pass.
The one failing check is the base's open clock pin, now at 90.2 ps after
the second full reroute (pending). The record check fails because revision
C's figures have not been recorded (--record not run).

4 Not run
=========

The top was not signed off on revision C's views, since the top has not
yet been rebuilt on the s08 slice whose outline revision C keeps. The
scan shift simulation of revision C's netlist was not run.
