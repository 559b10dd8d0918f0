.. ===========================================================================
.. engine_area.rst : synthesis area of the slice on the factored update
.. ===========================================================================

=====================================================
Run record: area of the slice on the factored update
=====================================================

1 Result
========

The slice on the factored update synthesizes to 123,689 cells, against the
specification's estimate of 26,000 and ceiling of 52,000 cells a slice, and
against the sign-off command's size bar of 1.5 times the ceiling (78,000).
The slice before the factored update had 56,964 cells by the same count
(run s10). Every figure below comes from the flow's own synthesis,
``make slice-synth`` (``cells after synthesis``, and the local counts of
``build/rls_slice/synth/stat.rpt``), at 1000 ps on the slow corner.

The changes below took the slice from 155,285 cells (commit 84c00ed)
to 123,689. Each left the results bit for bit the same: the engine, lane,
float unit and scalar benches pass, and so do the slice and top testbenches
at every revision.

==========================================================  ========  ==========
Change                                                      Slice     Difference
==========================================================  ========  ==========
commit 84c00ed (one-hot value selects)                      155,285   --
U' and D' written in ph1, so taps, g and d' are held for    143,923   -11,362
one slot (frame of 106 cycles, was 99)
lane products by three Booth multipliers, shared aligner    and       --
shifters, accumulator behind its own clock gate; float      below
units with shorter shifts and single negations
every engine register entry behind its own clock gate       123,689   -20,234
(``rls_value_register``), with the two changes above
==========================================================  ========  ==========

The middle row was not synthesized on its own. A synthesis of the float
unit changes alone on commit bba99bc gave 153,300 cells, and one of the
first lane change with the float units gave 148,073. The count of one
module moves by a few hundred cells from run to run when its neighbours
change, so the differences are good to about 1%.

No layout run of this slice has been made. The size check of the sign-off
command would fail on it at every level and revision.

2 Where the cells are
=====================

The table below gives the cells of each module, from the same report, for
the slice of 123,689 cells.

==============================  ======  =============================================
Module                          Cells   Content
==============================  ======  =============================================
rls_factored_engine (own)       43,736  selects of the value registers, read and
                                        write words, lane issue stages, control
                                        table, scalar operand registers
rls_value_register (226)        17,216  value registers with their clock gates:
                                        8,600 bits of f, v, t, taps, partial gains,
                                        g, k, e, y, the scalars of the chain, d',
                                        D, read and write words
rls_update_lane (2)             23,634  three Booth multipliers, four aligners,
                                        accumulator, rounding
rls_cfloat_norm (4)             5,292   normalizers of the lanes and of the U
                                        entries
rls_cfloat_scale                6,389   scaler and energy
rls_recip_pipeline              4,978   reciprocal, one operand a cycle
rls_scalar_unit                 3,093   fmul, fadd, d' select, es' and wexp'
rls_cfloat_add                  2,073   floating adder of the partial gains
rls_config_bank                 7,856   32 configuration words
rls_input_queue                 5,891   three dispatch entries
rls_sequencer, result, slice    2,982   frames, retire, result stage, memory select
other clock gates               549     clock gates of the units
==============================  ======  =============================================

3 What remains
==============

Two changes were measured and dropped earlier: the flow's ABC area script
in place of its speed script (163,239 cells at commit 6b6b91c, 7,954 more)
and array reads for the value selects (167,671 cells at commit 0494a2e).
Three more were judged from the frame table and not built.

* W' in ph1 as well, so that k and e are held for one slot. The frame
  table then needs 118 cycles, and the update 119 against the limit of
  120, for about 500 register bits.
* Products t held in as many registers as are live at once. The frame
  table keeps at most 13 of the 28 alive, for about 650 register bits.
* The write registers of the weights SRAM cut from three words to two,
  the most that the frame table holds at once.

Together these would save a few thousand cells. The arithmetic units (the
two lanes, the normalizers, the scaler, the reciprocal, the scalar unit and
the floating adder) take 45,459 cells, and the configuration bank, queue,
sequencer and result stage 16,729, so about 15,300 cells are left for the
engine's registers, selects and control under the bar of 78,000. The value
registers alone take 17,216. The update's vectors are complex floats of 43
bits (two 16-bit parts, a 10-bit exponent and a zero flag), and two lanes
at one issue a cycle need them all held in flops, because the three SRAMs
of the slice are full with U, D and W of 32 states. The factored update as
the numerics document defines it therefore does not fit the bar with two
lanes, and still less the ceiling of 52,000. A smaller slice needs fewer or
narrower held values, for example vectors with one exponent each in place
of one an entry, which is a change of the numerics and of the reference
model, not of the RTL alone.

4 Placement
===========

The runs below were made on the slice of 155,285 and 167,671 cells. For
the slice of 123,689 cells the CI's floorplan check found 34.0% in that
outline at global placement (17,189 um2 of cells over 50,520 um2), so the
outline became 192 x 234.9 um, which is 43% by the same count. In that
outline ``make slice-place`` (8 threads, the same settings) gave 44.3% and
126,367 cells at placement, with setup -413.3 ps (total -57.6 ns) and hold
-4 ps at SS with ideal clocks and no repair. The worst path runs from a
lane normalizer's exponent register through two ripple adders of exponent
sums into the scalar unit's running maximum of the error exponents
(``error_top``), 1,359.8 ps against 946.5 ps. It is the path that a
synthesis of the float unit changes alone showed at -48.5 ps without wires.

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

No clock tree, routing, power or sign-off of this slice was run. Of its
placed timing only the worst path was read. The three changes of section 3
were not built.
