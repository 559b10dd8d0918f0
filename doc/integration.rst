.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=================================
Aldergrove-RLS integration notes
=================================

Aldergrove-RLS (``rls_top``) is the RLS channel predictor of one 100 MHz
carrier, so the SoC places four. Each is a 6:1 strip between the SRS
estimator on its north edge and the precoder on its south edge. It takes SRS
estimates and configuration on one 128-bit AXI4-Stream and returns
predictions and configuration responses on another. The ports, packets and
ordering rules are defined in the Aldergrove-RLS interface document, and the
floorplan, clocks and budgets in the Aldergrove-RLS specification.

1 Clocks
========

The block needs the two clocks below. They are asynchronous to each other,
and both must run while either reset is low.

==========  ==============  ==========================  ==========================
Port        Functional      Scan shift                  Edge
==========  ==============  ==========================  ==========================
core_clk    1.0 GHz         100 MHz scan clock          west
srs_clk     800 MHz         100 MHz scan clock          west
==========  ==============  ==========================  ==========================

The SRS estimator's stream must be timed on srs_clk and the precoder's on
core_clk, with the external delays of Aldergrove-RLS specification,
section 9.

1.1 Clock distribution
----------------------

Each clock port drives a trunk of buffers down the west channel. core_clk
enters midway down the west edge, in the channel between slice_1 and
slice_2, and its trunk has one node in each band of rows between the slices,
mirrored north and south of the port. srs_clk enters beside the north cap,
where all its registers are. Each trunk node feeds the taps of the zones in
its band and the clock pin of the slice below it. A tap drives a local tree
over the registers of its zone, and the SRAM clock pins hang on register
leaves of their zone's tree. The prediction port registers in the bottom
rows have a tap and a tree of their own.

A slice's registers are counted at its clock pin's arrival plus the mean
of the least and greatest insertion delay of its timing view, 311.6 ps at
the slow corner (run s09). Delay buffers ahead of the early taps and slice feeds bring every zone's registers and
every slice's registers to one arrival, first on the clock tree stage's
estimates and again on the extracted layout, and a last pass delays early
subtrees within a zone by one buffer at a time.

The arrivals by region are listed below (late rising edge at the slow
corner, from the extracted final layout of run t11, the top built on the
views of run s09, where a slice counts at its pin's arrival plus
311.6 ps). The slew is the worst at the region's clock pins.

===========================  =========  ========  ========  ========  ========
Region                       Sinks      Least     Mean      Greatest  Slew
                                        (ps)      (ps)      (ps)      (ps)
===========================  =========  ========  ========  ========  ========
slice feeds                  4          610.3     632.4     646.2     21.7
north cap (core_clk)         1,086      636.1     644.9     664.2     24.5
channel 0 (return_0)         497        629.3     633.8     637.8     33.0
channel 1 (return_1)         497        624.1     628.6     633.5     33.8
channel 2 (return_2)         497        612.0     617.5     622.5     30.5
channel 3 (return_3)         497        613.7     616.2     618.8     26.9
south cap                    348        599.1     612.6     626.8     20.3
prediction port registers    132        586.4     589.5     592.4     21.1
all core_clk registers       3,554      586.4     628.0     664.2     33.8
north cap (srs_clk)          1,193      217.2     241.1     253.4     27.1
===========================  =========  ========  ========  ========  ========

The clock tree stage's estimates put the regions far from the core_clk port
up to 90 ps later than extraction did, so the routed repair stage delays the
early taps again on the extracted arrivals before it routes the top once
more, in two rounds. In run t11 the second round's delays came out 13 to
14 ps past their aim on the branches north of the core_clk port, and the
last extraction still found 5 delays due that no round places: the
core_clk registers spread over 77.8 ps, against the 50 ps aimed at (61.2
ps in run t10). The prediction port registers' tap aims 20 ps ahead of
the latest region and rounds its delay down, and they came out 38.5 ps
ahead of the mean. The prediction port registers are within 39.0 ps of
their mean at the slow corner in run t11's sign-off (at most 50), and flat
timing puts the worst skew at the slice boundary at 43.6 ps (at the fast corner, between
slice_0's result register and return_0), within the 50 ps of the
specification's timing budgets.

2 Pins and port timing
======================

2.1 Pins
--------

Every signal pin is a shape on the strip's edge, placed by the floorplan in
bit order along its edge. The pin order file of the hand-off
(``rls_top.pins``, written by the flow from the final layout) gives the
edge, layer and centre of each one.

==========  =====  ==========================  ===============================================
Edge        Layer  Span                        Pins
==========  =====  ==========================  ===============================================
north       M5     x = 38.6 to 109.5 um        srs_tdata[127:0], srs_tvalid, srs_tlast,
                                               srs_tready
south       M5     x = 5.4 to 100.4 um         pred_tdata[127:0], pred_tvalid, pred_tlast,
                                               pred_tready
west        M4     y = 440.7 to 448.3 um       scan_in[7:4], test_mode, scan_en, core_clk
west        M4     y = 811.2 to 859.6 um       scan_in[3:0], core_rst_n, srs_rst_n, srs_clk
west        M4     y = 12.4 to 596.1 um        scan_out[7:0], each beside the slice or
                                               channel where its chain ends
==========  =====  ==========================  ===============================================

The supply pins are the top grid's M7 straps (section 6.1).

2.2 Port timing budgets
-----------------------

A budget is the delay outside the block, counted from the mean clock
arrival at the block's registers, so the SoC's own delay on a port plus
its clock skew to that mean must stay within it. Every input's minimum
delay is 0, so hold is met with no credit from the driver outside. Outputs
drive 5 fF in the block's timing, and inputs are driven by a BUFx4.

====================================  =========  ========  ====================  ==================
Ports                                 Direction  Clock     Budget, functional    Budget, scan shift
====================================  =========  ========  ====================  ==================
srs_tdata, srs_tvalid, srs_tlast      in         srs_clk   560 ps                40% of 10 ns
srs_tready                            out        srs_clk   560 ps                40% of 10 ns
pred_tready                           in         core_clk  400 ps                40% of 10 ns
pred_tdata, pred_tvalid, pred_tlast   out        core_clk  400 ps                40% of 10 ns
scan_in[1:0]                          in         srs_clk   500 ps (40%)          40% of 10 ns
scan_in[7:2]                          in         core_clk  400 ps (40%)          40% of 10 ns
scan_out[7:0]                         out        core_clk  400 ps (40%)          40% of 10 ns
scan_en, test_mode                    in         --        constant              constant
core_rst_n                            in         both      one period of the     as functional
                                                           capturing clock, no
                                                           hold check
srs_rst_n                             in         srs_clk   one srs_clk period,   as functional
                                                           no hold check
====================================  =========  ========  ====================  ==================

scan_en and test_mode are held by case analysis in both sign-off modes (0
in functional mode, 1 in scan shift), so the SoC must settle them before
the first edge of a mode; the flow, which leaves them free, bounds their
paths at one scan period (10 ns). The resets are asynchronous. Their paths
into the reset synchronizers, and the paths of core_rst_n into the two-stage
synchronizers of the srs_clk side and of the prediction port, are bounded at
one period of the capturing clock, and in test mode the bound covers the
reset nets behind them.

3 Resets
========

Each clock domain has its own asynchronous active-low reset, which the block
synchronizes internally. The resets are listed below.

==========  ====================================  ===================================
Port        Shared with                           Minimum low time
==========  ====================================  ===================================
core_rst_n  the precoder's stream receiver        Aldergrove-RLS interface, section 6
srs_rst_n   the SRS estimator's stream sender     Aldergrove-RLS interface, section 6
==========  ====================================  ===================================

At power-up both resets must be held low, with both clocks running, for at
least their minimum time. They can then be released in either order.
srs_tready stays low until the block has swept its memories to their initial
contents after the core reset.

Either reset may later be asserted alone, at any time. The effects on the
other domain and on packets in flight are given in Aldergrove-RLS interface,
section 6. After a core reset every state is back at its default
configuration and history, so the SoC must write lambda and the thresholds
again before it relies on the predictions.

4 Neighbour rules
=================

The block relies on two rules at its neighbours, because a reset of one side
can cut a packet.

* The SRS estimator's sender shares srs_rst_n. After that reset it starts
  again at a packet boundary.
* The precoder's stream receiver shares core_rst_n, and it discards a packet
  that is unfinished when the reset is asserted.

Both streams otherwise follow AXI4-Stream without exceptions.

5 Scan
======

The design is full scan. In shift mode scan_en and test_mode are 1, both
clock ports carry the scan clock, and every clock gate is open. In test mode
each reset port drives its domain's reset directly, so the tester controls
it. The top has eight chains, each through two slices, listed below.

=====  ===========  ==================  ================================================  ======
Chain  Ports        Clock               Contents, in shift order                          Flops
=====  ===========  ==================  ================================================  ======
0, 1   scan_in[c],  srs_clk, then       the top's srs_clk flops, lockup latch             4,907,
       scan_out[c]  core_clk            scan_lockup_c, chain c of slice_0 and slice_1     4,906
2, 3   scan_in[c],  core_clk            the top's core_clk flops of the north cap (and,   4,903,
       scan_out[c]                      on chain 3, of return_0 after the slices), chain  4,904
                                        c of slice_0 and slice_1
4-7    scan_in[c],  core_clk            chain c-4 of slice_2 and slice_3, with the top's  4,903 to
       scan_out[c]                      core_clk flops of the channels and the south cap  4,906
                                        before and after them
=====  ===========  ==================  ================================================  ======

The top's own 4,737 scan flops are shared out evenly: the srs_clk flops to
chains 0 and 1 and the core_clk flops, from north to south, to chains 2 to
7. The lengths above were measured by the scan shift simulation on the
routed top of run t11 (``make top-scan-check``: Icarus shifted 4,942
cycles and flushed 33 bits through every chain), which traces through the
lockup latches; they are the lengths that runs t03, t05 and t06 measured. The longest chain sets the shift time at 4,907
cycles, against 8,628 when chains 0 to 3 ran through all four slices and
chains 4 to 7 held 1,183 to 1,187 flops. The 8 flops of the reset
synchronizers have an asynchronous reset, which no ASAP7 scan flop has, and
stay out of the chains.

Chains 0 and 1 change clock at a lockup latch (the kit's DLLx1, open while
srs_clk is low) ahead of slice_0. In shift mode both clock ports must carry
the same scan clock. The latch passes the chain on half a scan period after
srs_clk rises, so the two ports may differ in phase by up to half a scan
period, less the delay of the hop. No chain ends on the first stage of a
synchronizer. The ASAP7 scan flop has an inverting output only, so the data
inverts along a chain, and chains 0, 2 and 5 come out inverted at their
scan_out.

6 Physical view
===============

The outline is 144.102 x 864.612 um (6:1), set at RTL freeze by four
slices of 140 x 175 um with 8 um channels and the 4 um west channel (RTL
freeze record). The slice now measures 140 x 168.48 um (run s08), and the
26 um that this frees go to the channels between the slices, which are
9.9 um wide, and to the south cap. These figures are of the layout before
the slice's factored update. That slice needs an outline of about 192 x
234.9 um, and the strip has not been planned for it, so the outline and
pins of this section may change. SRS pins are on the north edge, prediction pins on the south edge,
and clocks, resets and scan pins on the west edge, each interface in bit
order along its edge. The block uses M1 to M7, and its supply pins are its
M7 straps, so the SoC grid connects from M8 up. The static drop budget of 2%
a rail is shared by the slices' grids (1.2%) and the top's grid (0.8%),
measured from the block's M7 supply pins, so the drop of the SoC grid comes
on top of it.

6.1 Power grid
--------------

The top grid has M1 and M2 rails, M5 straps at a 2.7 um pitch and M6
straps at a 5.4 um pitch in the caps and channels, and M7 straps at a
10.8 um pitch over the whole strip, which are the supply pins. A slice's
current enters its M6 supply pins at their middle, 5.4 um from the nearest
strap of that pitch, so one more M7 pair stands over the middle of the
slices' pins, where it is joined to every one of them. The dispatch
repeaters fill the first rows of the channels, and the M5 straps stand at
half the M6 pitch so that the rails and via stacks under them carry half
the current each. One more M6 pair lies over the first two rows above each
slice, where the repeaters that drive the dispatch bus into the slice's
north pins stand closest together. The strip's M5 and M6 straps stop
0.5 um from a slice,
inside the rows' 1 um halo, so that the first rail of every row beside a
slice meets a strap. No point of a rail lies more than two M5 pitches from
a via to the straps, which the flow checks when it builds the grid.

The flow's own estimate of the top grid's static drop, with 46 mW a slice
(run s07), 4 mW an SRAM and the timer's default activity for the top's own
cells, is listed below by region. The sign-off command's figure, on the top
bench's workload, is the one that counts against the 0.8% share.

The worst node of each region on each rail is listed below (final stage of
run t03, the top built on the views of run s08, 240 mW in all at
0.70 V).

============  ==========  ==========
Region        VDD (%)     VSS (%)
============  ==========  ==========
north cap     0.338       0.339
gap           0.322       0.312
channel 0     0.464       0.439
channel 1     0.445       0.508
channel 2     0.308       0.352
channel 3     0.291       0.311
south cap     0.335       0.334
west channel  0.152       0.166
slices        0.082       0.082
============  ==========  ==========

The worst nodes lie in the first rows above each slice, among the dispatch
repeaters. Before the M6 pair over those rows the same estimate, on the
placement of the clock tree stage, gave 0.85% (VDD) and 0.88% (VSS) there,
and 0.59% on both rails with it.

On the final layout of run t11 the flow's estimate reads 0.40% (VDD) and
0.42% (VSS) at its worst node, and the sign-off command, on the top
bench's workload with 214.5 mW in all, 0.337% (VDD, at the history unit's
odd SRAM) and 0.339% (VSS, at its even SRAM). With the slice's own drop
(0.58% VDD, 0.61% VSS, run s09) and the top's drop at the slice's pins,
the block's summed drop is 0.661% (VDD) and 0.696% (VSS) from its M7
supply pins (check-ir-levels, run t11), against the 2% budget.

7 Hand-off views
================

``make handoff`` collects the views below into ``build/handoff``, for the
base revision and for revision C, one folder a level, once the sign-off runs
have been made (``make signoff`` builds every level and revision first, and
runs it at the end). The top's own layout is the same in both revisions.
Its GDS, parasitics and timing views in revision C are made again with
revision C's slice. A manifest of checksums covers every file.

=============  ============================================================
View           Contents
=============  ============================================================
GDS            final layout, the top with the slice's layout merged in
DEF            final placement and routing
LEF            abstract with pins, obstructions and supply pins
Liberty        timing model at the slow, fast and typical corners, each
               written in a session of its own with no driving cell
netlist        final Verilog netlist, and a second one with every physical
               cell (taps, fill, decap) and the supply connections
SPEF           the sign-off run's extracted parasitics at the slow, fast and
               typical corners
SDC            constraints by mode (func and shift) and the shared file
pin order      edge, layer and centre of every pin in order along its edge,
               as the floorplan placed them (``NAME.pins``)
MANIFEST       sha256 of every file above
=============  ============================================================

The sign-off SDCs source the sign-off command's ``sdc.tcl`` for the mean
clock arrival of the port budgets, so they need that command's install.
The slice's Liberty views require the dispatch inputs to arrive at least
100 ps after the mean clock (the specification's timing budgets).

The kit's SRAM timing views are typical only and are derated by 10% at every
corner, so timing that rests on them is an estimate.

8 Revisions
===========

The slice has three revisions with the same pins, outline, clock tree and
power grid. The top's netlist and layout are the same for all of them.

========  ============================================================
Revision  Change (Aldergrove-RLS specification, section 11)
========  ============================================================
A         base, as frozen
B         A with ECO 1, update skip: a sample whose header SNR is below
          its state's threshold leaves U, D, W and their exponents as
          they were and still returns its prediction from the stored
          weights
C         B with ECO 2, saturation flag: res_data[162], the prediction
          header's spare bit, is set in a result whose update saturated
          the reciprocal, limited a part of U' or W', held es' or wexp'
          at a limit or put an entry of D at its floor
========  ============================================================

Each revision was built from the routed database of the one before it and
signed off on its own. The figures are those of the sign-off runs (runs
s09, e03 and e04), listed below.

========  =======  =====  =======  =======  =====  ========  =========  =========
Revision  Cells    Added  Removed  Resized  Moved  Setup     Hold       Chains
                                                   (ps)      (ps)       (flops)
========  =======  =====  =======  =======  =====  ========  =========  =========
A         62,537   --     --       --       --     +3.9      +7.4       2,157,
                                                                        2,156 x 3
B         62,810   281    8        31       0      +4.0      +9.3       as A
C         62,892   84     2        28       0      +0.8      +5.4       2,157,
                                                                        2,156,
                                                                        2,158 x 2
========  =======  =====  =======  =======  =====  ========  =========  =========

Revision C adds four registers to each slice. They join existing clock
leaves and scan chains 2 and 3. The resized cells are threshold-flavour
swaps of the same footprint, so no wire moved for them.

9 Status
========

The README states what is signed off. Each item that a sign-off run still
shows stands in signoff/pending with its figure. The known limitations and
open items at the time of run t11 are listed below.

=====================================  ======================================================
Item                                   Figure and run
=====================================  ======================================================
release                                release 1.0 has not been made. Run v03, on the flow
                                       of run t11, stopped when its rebuilt slice failed
                                       setup by 1.4 ps at SS; the hand-off views come from
                                       runs s09, e04 and t11
rebuild                                the clock tree stages did not repeat (run v03): the
                                       slice's gave three databases in six runs, the top's
                                       four in four. The slice's now removes no buffer and
                                       the top's mirrors no cell; then each repeated (three
                                       and five runs). On that flow only the slice has
                                       been built (run s10, from s09's placed database:
                                       SIGNOFF PASS, setup +6.0 ps, hold +6.4 ps)
numerics with a silent coefficient     excess error 23.5 dB against 3 dB with one coefficient
                                       held at zero (numerics document, section 6), in
                                       signoff/pending
core_clk spread at the top             77.8 ps at SS across the top's registers (run t11),
                                       against the 50 ps aimed at; boundary skew 43.6 ps and
                                       prediction port skew 39.0 ps, both within 50
top hold margin                        +2.5 ps at FF (run t11 sign-off and flat timing), on a
                                       scan input's path to the first flop of its chain
slew margin at the top                 0.315 ns at SS against 0.32 (run t11), at the input of
                                       a repeater across a slice
SRAM timing                            the kit's SRAM views are typical only, derated by 10%
                                       at every corner, so every figure through an SRAM is an
                                       estimate
antenna                                not judged: the sign-off command finds no antenna
                                       rules for the kit (not applicable in every run)
=====================================  ======================================================
