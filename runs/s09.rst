.. ===========================================================================
.. s09.rst : slice routed repair moves a far clock pin to its leaf
.. ===========================================================================

=================================================================
Run s09: slice routed repair moves a far clock pin to its leaf
=================================================================

1 Changes
=========

Run s08 failed sign-off on one register clock pin, 80.7 ps against 60 ps at
the typical corner. The tree builder had hung queue/gen_entry[1].data[389]
on the level-3 net of input queue entry 1's gated tree, 73.5 um (Manhattan)
from that net's BUFx12, while five leaf buffers of the same branch sat
nearer. A scan of the routed database found no other register clock pin on
a branching clock net farther than 40 um from its driver.

The routed-repair stage (flow/common/eco.tcl) now moves every register clock
pin that hangs on a branching clock net more than 40 um from its buffer
(eco(sink_reach_um)) to the nearest leaf buffer below that branch, before
its timing repair. The stage routes every signal net again anyway, the
clock nets included, so the two changed nets need no routing of their own.
The pin moved to clknet_leaf_51 of the same gated tree, 17.3 um away. The
synthesis, placement, clock tree and routing stages of s08 were kept.

The threshold-swap step after extraction (flow/common/trim.tcl) gained a
second phase. Where a path is still within its 5 ps margin after its
combinational cells have been swapped, its launch register goes one flavour
faster, and back again if its own hold paths then fall under the margin.
The phase was written for revision B, whose one miss was a lane path whose
gates were all SLVT already (run e01), and on the base it swapped one lane
register.

2 Result
========

The routed-repair stage began with 6 setup and 1 hold endpoints missed
(WNS -12.2 and -13.1 ps), repaired them and routed every signal net again in
42 minutes on 8 threads (peak 24.2 GB), ending with no violation. The
threshold swaps then took setup from -4.1 to +3.9 ps: 36 gates in the first
round and one launch register, gen_lane[1].lane_unit/operand_a_im[6].

=====================================  ===========  ===========
Figure                                 s08          s09
=====================================  ===========  ===========
cells, routed                          62,535       62,537
cell area, routed (um2)                8,548        8,548
utilization, routed                    46.2%        46.2%
threshold swaps after extraction       155          37
setup WNS, func SS (ns)                +0.0050      +0.0039
hold WNS, every mode and corner (ns)   +0.0099      +0.0074
worst clock pin slew at TT (ps)        80.7         35.1
clock skew, sign-off (ps)              74.8         77.7
static IR drop                         0.61%        0.61%
power at TT (mW)                       46.0         46.0
router violations                      0            0
=====================================  ===========  ===========

Insertion delay and skew by clock branch after routing (make
slice-clock-report STAGE=final; latest arrivals at the slow corner,
earliest at the fast one):

=======  =======  ======  =======  =======  =======  =======
Corner   Branch   Pins    Min ps   Mean ps  Max ps   Skew ps
=======  =======  ======  =======  =======  =======  =======
slow     free     3,379   309.3    342.1    366.3    57.0
slow     gated    5,246   339.7    365.1    394.1    54.4
slow     SRAM     3       356.4    360.8    368.1    11.7
fast     free     3,379   174.7    191.5    208.5    33.8
fast     gated    5,246   183.6    197.0    223.1    39.5
fast     SRAM     3       197.7    200.5    205.1    7.4
=======  =======  ======  =======  =======  =======  =======

3 Sign-off
==========

The first run (--record) passed every check and failed clocks only because
signoff/pending still held the row of the fixed pin. With the row removed,
the second run ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS rls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan shift simulation of the routed netlist (checks/scan_shift.py, make
slice-scan-check) passed on all four chains (2,157, 2,156, 2,156 and 2,156
flops). The picture of the routed slice is runs/s09_final.png.

4 Not run
=========

Flat timing and boundary skew need the top on these views and were not run
with this record.
