.. ===========================================================================
.. engine_area.rst : synthesis area of the slice on the factored update
.. ===========================================================================

=====================================================
Run record: area of the slice on the factored update
=====================================================

1 Result
========

The slice on the factored update synthesizes to 155,285 cells, against the
specification's estimate of 26,000 and ceiling of 52,000 cells a slice, and
against the sign-off command's size bar of 1.5 times the ceiling (78,000).
The slice before the change had 56,964 cells by the same count (run s10).
The figure comes from the flow's own synthesis, ``make slice-synth`` at
commit 6b6b91c (``cells after synthesis: 155285``,
``build/rls_slice/synth/stat.rpt``), at 1000 ps on the slow corner. Its cell
area is 19,185 um2 without the three SRAMs (23,313 um2 with them). At the
commit that first brought the engine into the slice, with array reads for
the value selects, it was 167,671 cells.

No layout run of this slice has been made. The size check of the sign-off
command would fail on it at every level and revision.

2 Where the cells are
=====================

The table below gives the cells of each module, from the same report. The
engine's own logic holds its value registers, their selects and the
control table.

==============================  ======  =============================================
Module                          Cells   Content
==============================  ======  =============================================
rls_factored_engine (own)       83,877  12,724 flops of values, buffers, stages and
                                        registered one-hot selects, the selects
                                        themselves, control table
rls_update_lane (2)             30,698  complex multiply, two aligners, accumulator,
                                        rounding
rls_cfloat_norm (4)             6,480   normalizers of the lanes and of the U entries
rls_cfloat_scale                6,768   scaler and energy
rls_recip_pipeline              5,135   reciprocal, one operand a cycle
rls_scalar_unit                 3,093   fmul, fadd, d' select, es' and wexp'
rls_cfloat_add                  2,318   floating adder of the partial gains
rls_config_bank                 7,856   32 configuration words
rls_input_queue                 5,891   three dispatch entries
rls_sequencer, result, slice    3,076   frames, retire, result stage, memory select
==============================  ======  =============================================

The value registers are the cost that the update itself brings. The engine
holds, for each of its two slots, the 28 taps of the partial gains, g, k, e
and d' (the state that ph1 hands to ph2), and for the ph1 slot f, v, t and
the scalar chain. A probe of the engine after coarse synthesis (Yosys
``synth -run :fine``, then ``memory_map``) counted about 39,000 two-input
selects, of which the taps alone take 13,500 (56 entries of 43 bits, four
read ports and two write ports). ABC maps a select to about two cells.

3 What would reduce it
======================

Four changes were measured or estimated. None brings the slice near the
ceiling.

* Selects written as one-hot AND-OR terms instead of array reads. On a
  register file of 56 entries of 43 bits with three read ports, a scratch
  synthesis gave 12,212 cells against 18,193 for the array form, 33% less.
  Commit 6b6b91c did this for the taps, t, g, k, e and v, with the one-hot
  selects registered a cycle ahead, and took the slice from 167,671 to
  155,285 cells.
* The flow's ABC area script in place of its speed script. A scratch
  synthesis of commit 6b6b91c with only that setting changed gave 163,239
  cells, 7,954 more than the speed script: the area script lowers cell area,
  not the count, so it is no remedy.
* Taps formed again in ph2 instead of held. This removes the tap registers
  and their selects (about 2,400 flops and 13,500 selects) and adds 28 lane
  issues and 28 floating adds to ph2. The frame table was not run with it.
  The estimated frame is 113 cycles.
* Pair exponents kept as a maximum per column, which removes one read port
  of the taps and of g.

With all three, the engine's own logic would still hold about 9,000 flops.
The arithmetic units (the two lanes, the normalizers, the scaler, the
reciprocal, the scalar unit and the floating adder) take 54,166 cells, and
the queue, configuration bank, sequencer and result stage 16,800. With the
flops these come to about 80,000 cells before any select, so the slice
cannot meet the sign-off bar with two lanes. Two lanes are
needed for 181 lane issues within the 120-cycle update. The factored update
therefore does not fit the cell budget of the specification at its stated
throughput.

4 Placement
===========

The flow's stages through placement were run on the slice with the outline
192 x 290.52 um (``make slice-place``, 8 threads). The
first try, with timing-driven global placement at 192 x 278.1 um, spent 51
minutes in global placement and ended at 45.1% utilization, over the
placement figure of 43.0 +- 1.9. Timing-driven placement and the placement
stage's timing repair were then turned off in the slice's settings, and the
larger outline gives the figures below (floorplan check on each stage).

==========  =================  ============  =======  ==========================
Commit      Stage              Utilization   Cells    Setup WNS at SS (ideal
                                                      clocks, no timing repair)
==========  =================  ============  =======  ==========================
0494a2e     global placement   42.6%         167,610  not meaningful before the
                                                      electrical repair
0494a2e     placement          44.1%         171,063  -688.7 ps
6b6b91c     global placement   41.4%         --       --
6b6b91c     placement          42.6%         158,215  -539.4 ps
==========  =================  ============  =======  ==========================

At commit 0494a2e the worst paths ran from the lane issue stage's registered
table fields through the select of a tap (56 entries, with its index
decoded in the same cycle and buffered to every bit) into the lane's
operand register, 1,625 ps against 936 ps. Commit 6b6b91c moved those
selects a cycle ahead. Its worst path runs from the sequencer's slot entry
through the select of the SET_LAMBDA value and its normalization into the
reciprocal's operand register, 1,470 ps. No other path of the placed slice
was read.

5 Not checked
=============

No clock tree, routing, power or sign-off of this slice was run. The
estimates of section 3 other than the one-hot selects were not synthesized.
