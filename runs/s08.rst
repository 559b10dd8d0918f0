.. ===========================================================================
.. s08.rst : slice rebuilt with leaf-order scan chains and a fanout limit
.. ===========================================================================

=====================================================================
Run s08: slice rebuilt with leaf-order scan chains and a fanout limit
=====================================================================

1 Changes
=========

Run s07 left 24 slew pins at the fast corner, all loads of queue/net6741.
That net is operand_entry[0], the sequencer's entry select into the input
queue's read multiplexers, which repair_design had buffered into one BUFx24
driving 124 loads. The flow's own constraints now set a fanout limit of 32
at placement (408 fanout violations repaired with 609 buffers), and no slew
miss is left after routing.

Of the 8,109 hold buffers that the clock tree stage of s06 and s07 inserted,
6,174 served scan shift paths, since the chains were stitched by location
before the tree and crossed a clock leaf at most hops. The chains are now
stitched again after the tree is built, before hold repair: each clock
leaf's flops form one group in nearest-neighbour order, and the groups are
chained in the same snake of bands and strips as before (1,055 leaves, four
chains of 2,156 or 2,157 flops). The hold repair of that stage may use the
kit's HB1 and HB2 delay cells. HB4 was tried first on the s07 placement: it
overshot the port paths' hold needs by up to 250 ps and left -70 ps of
setup, so the two smaller cells are allowed.

With about 470 um2 less cell area the outline was worked out again for 46%
routed utilization: 140 x 168.48 um (23,587 um2, goal at most 24,500). The
strip stays 144.102 x 864.612 um. The routed-repair hold margin went from 10
to 15 ps, since flat timing reads the slice's hold a few ps worse.

2 Flow events
=============

The incremental global route after the repairs at global routing stopped:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (190, 246) usage=65535 limit=3300

The repairs had removed 17 buffers, and the edge's usage went below zero.
The routing stage now routes the signal nets globally again after its
repairs (8 s, no overflow).

The routed-repair stage was tried with the wires of its 2,686 changed nets
removed and the guides of every other net cleared. The detailed router still
counted 716,890 violations at 30% of its first pass, and the attempt was
stopped. A separate trial that moved one clock pin and routed only its two
nets ended its first pass with 390 violations (metal spacing on M1 and M2)
and still had 365 after the second. Every signal net is therefore routed
again in that stage, as in s07 (about 55 minutes on 8 threads).

After extraction one lane multiplier path missed setup by 3.5 ps. A new
step after the final stage (flow/common/trim.tcl) swaps the cells of paths
within 5 ps of failing to the next faster threshold flavour, which has the
same footprint and pins, so no wire changes: 155 cells in three rounds,
22 of them buffers of the clock tree that lie on those paths (the clock
root clkbuf_0_core_clk among them),
setup WNS from -3.5 to +5.1 ps, hold from 12.0 to 9.9 ps, SLVT 17.9%.

3 Result
========

The figures of s07 and s08 are compared below (sign-off's extracted timing
for the timing rows).

=====================================  ===========  ===========
Figure                                 s07          s08
=====================================  ===========  ===========
outline (um)                           140 x 175    140 x 168.48
hold buffers at the clock tree stage   8,109        1,588
  on scan shift paths                  6,174        603
  on functional paths                  1,935        985
cells after the clock tree stage       67,414       61,341
cells, routed                          68,569       62,535
cell area, routed (um2)                8,970        8,548
utilization, routed                    46.2%        46.2%
setup WNS, func SS (ns)                +0.0047      +0.0050
hold WNS, every mode and corner (ns)   +0.0037      +0.0099
pins over the slew limit, FF           24           0
clock pins over 60 ps at TT            0            1 (80.7 ps)
power at TT (mW)                       46.0         46.0
router violations                      0            0
=====================================  ===========  ===========

Insertion delay and skew by clock branch after routing (make
slice-clock-report STAGE=final; latest arrivals at the slow corner,
earliest at the fast one):

=======  =======  ======  =======  =======  =======  =======
Corner   Branch   Pins    Min ps   Mean ps  Max ps   Skew ps
=======  =======  ======  =======  =======  =======  =======
slow     free     3,379   309.1    340.2    365.4    56.3
slow     gated    5,246   339.6    365.0    390.9    51.3
slow     SRAM     3       356.1    360.7    367.6    11.5
fast     free     3,379   174.6    191.0    207.8    33.3
fast     gated    5,246   183.5    196.9    221.0    37.5
fast     SRAM     3       197.6    200.5    204.8    7.2
=======  =======  ======  =======  =======  =======  =======

The sign-off run of both modes passed every check but one. With that miss
in signoff/pending and the figures recorded (--record), it ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 80.656 ps (at most 60), queue/gen_entry[1].data[389]$_DFF_P_/CLK; 1 of 8625 pins over
   SIGNOFF OPEN rls_slice (not signed off): 27 passed; open: clocks; not applicable: frozen,
         antenna, rebuilt, levels, faults, record

The scan shift simulation of the routed netlist (checks/scan_shift.py,
4 chains) passed.

The tree builder hung that one register on the level-3 net of input queue
entry 1's gated tree, 57 um from the net's BUFx12 and beside five leaf
buffers of the same net. A threshold swap of the BUFx12 gave 81.5 ps at the
slow corner against 83.9, which is not enough. Moving the pin to the nearest
leaf needs its two nets routed again, which, as above, means a full reroute
of the block; it is the next change of the routed-repair stage, and the miss
stands in signoff/pending until then.

4 Not run
=========

The flat timing and boundary skew checks need the top on these views and
were not run on s08 alone.
