.. ===========================================================================
.. specification.rst : block specification, floorplan and budgets
.. ===========================================================================

==============================
Aldergrove-RLS specification
==============================

Aldergrove-RLS is the recursive-least-squares channel predictor of the
massive-MIMO baseband SoC. One block serves one 100 MHz carrier, so the SoC
carries four. The block keeps 128 prediction states, one per user and subband
group. For every new SRS estimate of a state it predicts the state's four
beam-domain channel coefficients one SRS period ahead, from the last two
samples. The block is implemented in ASAP7 at a 1.0 GHz core clock. What is
seen at the ports is defined in the Aldergrove-RLS interface document, and the
arithmetic bit for bit in the Aldergrove-RLS numerics document.

1 Design
========

Each state holds an 8x8 complex inverse correlation matrix P, an 8x4 complex
weight matrix W and its last two samples. A sample s(t) is four complex
coefficients with 16-bit parts (128 bits). For every new sample the block runs
one RLS update with the regressor x = [s(t-1); s(t-2)] and the target
d = s(t), and then issues the prediction y = W^H [s(t); s(t-1)] of the next
sample.

The block has two levels, and the names below are used for the RTL module,
the design description and the sign-off configuration alike.

=========  ===========  ==============  ===============  ==========================================
Level      Module       Instances       Estimated cells  Contents
=========  ===========  ==============  ===============  ==========================================
top        rls_top      1               12,000 own       ingest, history, dispatcher, return chain,
                                                         output unit, 3 SRAMs
slice      rls_slice    4, hardened     26,000 each      32 states, 3 SRAMs, update engine (two
                                                         lanes, reciprocal, scalar units),
                                                         sequencer
=========  ===========  ==============  ===============  ==========================================

The whole block is therefore about 4 x 26,000 + 12,000 = 116,000 cells and
15 SRAMs. The cell ceiling of each level's sign-off is twice its estimate, as
a guard against a mapping blow-up. State s belongs to slice s mod 4 (state
bits 1:0) and is local state s div 4 (bits 6:2) there, so a round of samples
in ascending state order loads the four slices evenly.

2 Top-level units and data flow
===============================

Data flows from the north edge to the south edge: ingest, history,
dispatcher, the dispatch bus down the strip to the slices, the return chain
down the strip, and the output unit. The top-level units are listed below.

============================  =================  ==========================================================
Unit                          Clock              Function
============================  =================  ==========================================================
ingest ``rls_ingest``         srs_clk, core_clk  takes 128-bit stream beats, checks the packet framing and
                                                 crosses to core_clk through an 8-beat asynchronous FIFO
                                                 (Gray pointers, two-stage synchronizers)
history ``rls_history``       core_clk           reads the state's word (s(t-1), s(t-2)), writes
                                                 (s(t), s(t-1)) back and forms x and d. A sample is never
                                                 forwarded, since the ingest accepts sample requests at
                                                 least two cycles apart and bank_busy holds a sample for
                                                 one cycle while its SRAM is written. The forward select
                                                 serves only a configuration accepted in the cycle after
                                                 a sample of its own state, and the dispatcher discards
                                                 the history words of a configuration.
dispatcher ``rls_dispatch``   core_clk           drives one broadcast dispatch bus with a valid for each
                                                 slice. An operation leaves only when it holds both a
                                                 credit of its slice and an output credit.
return chain ``rls_return``   core_clk           one registered merge stage below each slice. Results from
                                                 the north pass first, and the stage's own slice fills a
                                                 2-entry buffer against result credits.
output ``rls_output``         core_clk           64-entry result FIFO in one SRAM. It sends each entry as
                                                 a two-beat packet and returns the entry's output credit
                                                 when it is read.
============================  =================  ==========================================================

The dispatcher holds up to three credits for each slice (the slice's input
entries, advertised when the slice has finished its reset sweep) and one pool
of 64 output credits (the output FIFO's entries). Every dispatched operation
therefore owns an output entry before it leaves, so the return chain never
stalls. Every result comes from an operation that used one
cycle of the shared dispatch bus, so no return stage receives more than one
result a cycle over time, and a buffered result waits only for results
already in flight north of it.

Configuration packets arrive on the SRS stream and travel the dispatch bus to
the owning slice in order with that slice's samples. They set a state's
forgetting factor lambda or its update threshold, reset its matrices, or read
its configuration back, and each one produces exactly one response on the
prediction stream. The base revision updates every state unconditionally. It
compares each sample's SNR estimate with the state's threshold and reports
the outcome as a header flag, so that the rule can be judged in field trials.
Every request header carries a fixed marker, and a malformed packet is
dropped through its tlast and counted (Aldergrove-RLS interface, section 3).

3 Slice
=======

The slice holds 32 states and works on two of them at a time. Its units are
listed below.

======================================  ==========================================================
Unit                                    Function
======================================  ==========================================================
input queue                             three 416-bit dispatch entries: two interleave slots and
                                        one waiting entry, so that a freed slot restarts at once
configuration bank                      one 80-bit word for each local state: lambda, its
                                        reciprocal ilam, the threshold, and the exponents and bit
                                        lengths of U and W (es, ul, wexp, wl)
sequencer ``rls_sequencer``             starts each frame, in which one slot runs the first half
                                        of its update (ph1) and the other slot the second half
                                        (ph2). It holds an operation of the state that enters ph2
                                        until that write-back ends, reads and writes the
                                        configuration bank and retires the results.
update engine ``rls_factored_engine``   two-slot datapath of the update, driven in every frame
                                        cycle by its control table (``rls_factored_table_pkg``)
lanes ``rls_update_lane`` x 2           one complex multiply-accumulate each, with pipelined 16x16
                                        products, a 36-bit accumulate loop that closes in one
                                        cycle, and a normalized or rounded output 7 cycles after
                                        the issue
reciprocal ``rls_recip_pipeline``       seed table and one Newton step in format F, one operand a
                                        cycle, result 5 cycles after the operand. It saturates for
                                        an operand below its range.
scalar unit ``rls_scalar_unit``         fmul and fadd in format F (2 cycles each), the select of
                                        d' and the exponents es' and wexp' (1 cycle each)
scaler ``rls_cfloat_scale``             a format F value times a complex float, and the energy of
                                        a complex float (3 cycles)
floating adder ``rls_cfloat_add``       complex-float sums of the partial gains (3 cycles)
normalizers ``rls_cfloat_norm``         one in each lane for its sums and two in the engine for
                                        the entries of U as read (2 cycles)
write-back enable                       one register per slot that gates every U', D' and W' write
                                        and the configuration write of a SAMPLE
result stage                            one 163-bit result word per operation, sent against two
                                        credits from the return stage
======================================  ==========================================================

P is held in factored form, P = U D U^H, with U unit upper triangular and D
diagonal. The 28 strict upper entries of U have 32-bit complex parts under a
storage exponent es of the state, and each entry of D is a scalar in format
F. W keeps 16-bit parts under an exponent wexp of the state. The
configuration word also holds the bit lengths ul and wl of the largest
stored parts of U and W, so the f pass takes the lsb of its accumulator
from the configuration word and needs no search over U first. D is
positive and U is unit triangular, so P stays positive definite whatever the
rounding, and no symmetric half has to be written. The arithmetic of the
update is defined bit for bit in Aldergrove-RLS numerics, section 3.

The update is Bierman's form of the recursion. The lanes run it in six
passes of one complex product an issue, and the issues of one update are
counted below.

=====  =================================================  ============
Pass   Work                                               Lane issues
=====  =================================================  ============
f      f = U^H x                                                    29
t      t_ij = u_ij v_j with v = D f, one product for              28
       each strict upper entry of U
e      e = d - W^H x                                                32
U'     U' = U - b g, entry by entry, with the partial               28
       gains b and g = conj(f) / alpha
W'     W' = W + k e^H                                               32
y      y = W'^H [s(t); s(t-1)]                                      32
total                                                              181
=====  =================================================  ============

The scalar work of an update runs beside the lanes: eight reciprocals of
alpha_1 to alpha_8, 32 fmul and 8 fadd in the scalar unit, 31 scaler
operations (the energies, v, g and k) and 28 floating adds of the partial
gains. All of it falls in the ph1 half of the update, beside the lane
passes. The U' pass runs in ph1 too, after es', so the chain from f
through the reciprocals and es' to U' sets the length of the frame.

The lane count LANES sets the slice's size. The update time at each value
is derived below from the 181 lane issues, with the refresh of a slice's 32
states against the refresh target of section 10.

=====  ===========  ======================  ==================================
LANES  Lane cycles  Update time, cycles     32 updates, cycles
=====  ===========  ======================  ==================================
1      181          at least 181            at least 5,792, misses the target
2      91           107 (frame of 106 and   3,424
                    a start cycle)
3      61           not accepted            not accepted
=====  ===========  ======================  ==================================

LANES = 2 is the only accepted value. One lane misses the refresh target,
and the frame table maps the update onto exactly two lanes, so elaboration
stops with an error for any other value. At two lanes the issues fill 181
of the 210 lane slots of the frame's 105 issue cycles, and the other 29 are
lost to the units' pipeline latencies between the passes. A frame and its
start cycle take 107 cycles, against the 120 of section 10. The
cycle-by-cycle schedule of both slots is given in the Aldergrove-RLS slice
schedule.

The prediction y is computed from W as read back from the weight SRAM after
the write-back step, without forwarding, with wexp as written back. With the
write-back suppressed, y therefore uses the stored weights and exponent,
which are those before the sample.

4 Memories
==========

Every SRAM is instantiated through a wrapper (``rls_sram_256x128``,
``rls_sram_64x256``) and has a behavioural model written by the project.
Neither macro has a write mask, so every word is written whole. The SRAM
instances are listed below.

=========================  ===============  =====  =========  ===============================================
Instance                   Macro            Level  Words      Contents and address
=========================  ===============  =====  =========  ===============================================
history_even, history_odd  fakeram7_64x256  top    64 x 256   one state a word (s(t-1), s(t-2)). State bit 0
                                                              selects the SRAM, bits 6:1 the address.
output_fifo                fakeram7_64x256  top    64 x 256   one result an entry (header and data)
p_left, p_right            fakeram_256x128  slice  256 x 128  U and D by 2x2 blocks, 8 words a state in
                                                              each. p_left holds block columns 0 and 1,
                                                              p_right block columns 2 and 3.
weights                    fakeram_256x128  slice  256 x 128  W, 8 words a state, one row of W a word
=========================  ===============  =====  =========  ===============================================

Block (I, J) holds rows 2I and 2I+1 and columns 2J and 2J+1 of the state's
8x8 array. An upper block (I < J) holds the high halves of its four entries
of U, and its mirror block (J, I) holds their low halves. A diagonal block
holds D of its two rows in its first and last parts and the entry
U(2I, 2I+1), high and low halves, in its two middle parts. An off-diagonal
block of U' is therefore written twice, the high halves to the upper block
and the low halves to its mirror, and every word is still written whole.
The bit-level layout of the matrix and weight words is given in
Aldergrove-RLS numerics, section 4. The macro views are those of the ASAP7
kit, with the figures below.

===============  ===============  ==========================================
Macro            Size (um)        Pins
===============  ===============  ==========================================
fakeram_256x128  16.72 x 84.0     signal and supply pins on M4, signal pins
                                  along the west edge in R0
fakeram7_64x256  33.25 x 46.8     as above
===============  ===============  ==========================================

M4 is a horizontal layer, so the pins are reached only from a vertical edge.
Every macro is therefore placed R0 (pins west) or MY (pins east), and no
other orientation is used. The kit's SRAM Liberty views are typical only, so
the constraints derate the macros by 10% at every corner, and timing figures
that rest on them are estimates.

At power-up every memory holds unknown data. After core_rst_n is released,
each slice writes the initial contents of all 32 states, and the history
SRAMs are cleared. The slice writes D = (25600, 6), the value 100, into
the two D parts of every diagonal block and zeros everywhere else in its
three SRAMs, so that U = I, P = 100 I and W = 0. The configuration word of
each state is written with lambda 32113, ilam (16718, 0), threshold 0,
es 8, ul 0, wexp -4 and wl 0 (Aldergrove-RLS numerics, section 5). The
three slice SRAMs and the configuration bank are swept in parallel at 8
words a state, which takes 32 x 8 = 256 cycles, and the history SRAMs take
64 cycles. srs_tready stays low until the sweep ends (Aldergrove-RLS
interface, section 6).

5 Clocks, resets and modes
==========================

The block has two clocks, which are asynchronous to each other. Their
periods and uncertainties are listed below.

=========  ==========  ============  =============  ===========  ==========
Clock      Port        Period, func  Period, shift  Setup unc.   Hold unc.
=========  ==========  ============  =============  ===========  ==========
core_clk   core_clk    1.000 ns      10 ns          30 ps        8 ps
srs_clk    srs_clk     1.250 ns      10 ns          35 ps        8 ps
=========  ==========  ============  =============  ===========  ==========

The two clocks may have any ratio, and either may stop while both resets are
high. Timing is signed off at the periods above, at the slow corner (SS,
0.63 V, 100 C) and the fast corner, with 5% on-chip variation on cells and
nets. The only clock-domain crossings are the ingest FIFO's Gray pointers,
its data words (qualified by the pointer synchronizers) and the reset
handshakes. Every crossing goes through an ``rls_sync`` wrapper and is
constrained by a maximum delay of one destination period, with hold not
checked.

The block has two modes, listed below. Functional checks use func, and timing
is signed off in both.

=====  =======  =========  ========================================================
Mode   scan_en  test_mode  Clocks
=====  =======  =========  ========================================================
func   0        0          core_clk and srs_clk at their functional periods
shift  1        1          both clock ports carry the 100 MHz scan clock, and every
                           clock gate is open
=====  =======  =========  ========================================================

The design is full scan. Clock gates (``rls_clock_gate`` around the kit's
integrated clock gate, test enable on scan_en) are instantiated in the RTL on
the configuration bank, the input queue, the lanes, the reciprocal, the
scalar unit, the scaler, the floating adder, the normalizers and the ingest
FIFO. In the update engine each entry of a value register, a read register
or a write register has a clock gate of its own (``rls_value_register``, 226
a slice), opened by the write strobe of that entry, so the writing unit's
result bus is the entry's only data input.

Each domain has an asynchronous active-low reset port (core_rst_n,
srs_rst_n), synchronized in its own domain by ``rls_reset_sync``. In test mode
the port reset bypasses the synchronizer, so that the tester controls it.
Every other flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. A synchronous reset must reach the flops behind clock
gates, so the reset forces the enable of every clock gate in front of a reset
flop.

A reset of one domain alone also empties the ingest FIFO, by a four-phase
handshake through ``rls_sync``. On srs_rst_n the srs_clk side stops at the
first srs_clk edge after the fall. That edge can still write the beat held in
the port register into the FIFO and takes no new beat, and srs_tready is 0
from the second edge. Every FIFO write is decided from flop outputs, so a
reset close to an edge can delay a write by one edge but never split it.
core_rst_n reaches the srs_clk side through a two-stage ``rls_sync``, so
srs_tready, which comes from srs_clk flops only, is 0 from the third srs_clk
edge after core_rst_n falls. A beat taken at the first two edges enters the
FIFO, which the handshake empties, and the rest of its packet is discarded
through tlast (Aldergrove-RLS interface, section 6). The write side holds
its pointer until the read side has stopped and acknowledged, and only then
are both pointers zeroed, so a synchronizer never samples a pointer that moves
by more than one Gray step. srs_tready is low while either side is in reset or
in the handshake. The effects of each reset alone are given in
Aldergrove-RLS interface, section 6.

The minimum reset length of 16 cycles of the reset's own clock is set by the
reset synchronizers (two stages), the registered copies of the core reset that
reach the slices, and a margin for the receiving side to see the reset through
its own synchronizer. core_rst_n must in addition stay low for two srs_clk
cycles, because the two-stage synchronizer that carries it into the srs_clk
domain must sample the low level at least once. With srs_clk more than eight
times slower than core_clk, this is the longer of the two lengths, and a
shorter core reset would let ``srs_tready`` stay 1 past the edge that
Aldergrove-RLS interface, section 6, gives for it. The handshake itself ends
only after the resets end, and srs_tready stays low until it and the sweep are
over, so its length adds to the recovery time and not to the minimum reset
length.

6 Ports
=======

Port names are fixed by interface and edge. The bit-level formats, the
packets and the ordering rules are given in Aldergrove-RLS interface,
sections 1 to 5. The top-level ports are grouped below.

=================  =========================================================  ========  =====
Interface          Ports                                                      Clock     Edge
=================  =========================================================  ========  =====
SRS input          srs_tdata[127:0], srs_tvalid, srs_tlast, srs_tready        srs_clk   north
prediction output  pred_tdata[127:0], pred_tvalid, pred_tlast, pred_tready    core_clk  south
clocks, resets     core_clk, srs_clk, core_rst_n, srs_rst_n                             west
test               scan_en, test_mode, scan_in[7:0], scan_out[7:0]                      west
=================  =========================================================  ========  =====

The slice's ports are grouped below. The dispatch and result words are
defined in Aldergrove-RLS interface, section 7.

=====================  ==================================================  ===========================
Interface              Ports                                               Edge
=====================  ==================================================  ===========================
dispatch               disp_valid, disp_data[415:0], disp_credit           north
result                 res_valid, res_data[162:0], res_credit              south
clock, reset, test     core_clk, rst_n, scan_en, test_mode, scan_in[3:0],  west, facing the west
                       scan_out[3:0]                                       channel
=====================  ==================================================  ===========================

Pins of each interface are placed in bit order along their edge.

7 Floorplan
===========

The outline is a strip with a 6:1 aspect ratio, long from north to south,
between the SRS estimator (north) and the precoder (south). The slices sit in
a row down the strip. The regions of the built floorplan are listed below from
north to south, with y measured from the south edge, as built for run t02
on the RTL freeze's slice outline of 140 x 175 um. With the scan chains
restitched in clock-leaf order the slice's outline became 140 x 168.48 um
at the same 46% routed utilization (run s08). The strip keeps its size,
and the slices' origins follow when the top is built on that slice. These
regions are those of the slice before the factored update. The slice on the
factored update is placed in a 192 x 234.9 um outline by the flow's checks
(runs/engine_area.rst), and no strip has been planned for it.

=============  ===============  ===============  ===================================================
Region         Size (um)        Origin x, y      Contents
=============  ===============  ===============  ===================================================
north cap      144.102 x 58.5   0, 806.112       ingest under the SRS pins, history_even and
                                                 history_odd against the north edge with their pin
                                                 edges facing the history logic between them, and
                                                 the dispatcher on the south side
slice 0        140 x 175        4.032, 623.184
slice 1        140 x 175        4.032, 440.160
slice 2        140 x 175        4.032, 257.136
slice 3        140 x 175        4.032, 74.112
channels       140 x 8.024      4.032, 615.160   between the slices, and 8.0 um below slice 3, with
                                / 432.136 /      the repeaters and return stage n below slice n
                                249.112
west channel   4.032 x 864.612  0, 0             clock, reset and scan trunks to the slices' west
                                                 pins
south cap      144.102 x 66.1   0, 0             output_fifo, output unit above the prediction pins
strip          144.102 x 864.6  0, 0
=============  ===============  ===============  ===================================================

The width is the 4 um west channel, the slice and one site and one track
(0.102 um), which keep the channels whole once the core edge and the macro
origins are rounded to their grids. The height is six times the width. The
north cap keeps its minimum, the SRAM height (46.8 um) with a 1.5 um edge band
and the 10.2 um dispatcher band, and the south cap takes the rest, 66.1 um
against the 48.3 um that output_fifo and its edge band need. Each slice's
origin is rounded up from the one below, so the channels are 8.0 to 8.024 um
against a limit of 10 um. The first plan, with a 100 x 115 um slice, gave a
104 x 624 um strip, which the measured slice could not fit.

Inside a slice, the SRAMs stand in a row across the middle, from west to
east: p_left MY (pins east), the lane datapath, p_right R0 (pins west), then
weights MY (pins east) with the weight datapath beside it. The input queue and
the configuration bank lie along the north edge under the dispatch pins, and
the result stage along the south edge. The 417 dispatch port registers, with
the gate ahead of the valid bit, are placed in the top rows under their pins,
since the placer would otherwise draw them toward their fanout in the south.
Every SRAM pin edge has at least 10 um of rows for its hold buffers. The macros and their pin rows take
3 x 16.72 + 3 x 10 = 80.2 um of the 100 um width, and the macros leave
115 - 84 = 31 um of height for the north and south bands.

Slice utilization is the standard-cell area (taps, buffers and the clock tree
included, fill and decap excluded) over the slice's core area less the SRAM
footprints. It is measured on the routed slice by the project's floorplan
check, and its target is 46% with a tolerance of 2 points. The first outline
is derived below from the synthesis estimate.

Timing repair, the clock tree and hold buffers add cell area after global
placement: 7,997 um2 at global placement grew to 8,549 um2 at routing, by
6.9% (run s10). The placed slice is therefore held to 46 / 1.069 = 43.0% at
global placement and placement, with the tolerance scaled alike to 1.9
points. The test command holds the placed slice to this figure, and ``make
signoff`` holds the routed slice and its revisions to the target.

==========================================  ===============================
Quantity                                    Value
==========================================  ===============================
cells, estimate                             26,000
cell area after synthesis, estimate         3,300 um2
standard-cell region at 46%                 3,300 / 0.46 = 7,174 um2
SRAM footprints                             3 x 16.72 x 84.0 = 4,213 um2
slice area                                  11,387 um2, outline 100 x 115
                                            (11,500 um2)
==========================================  ===============================

Cell area grows by 8 to 24% from synthesis to routing, which would put the
100 x 115 um outline at 49 to 56%. The slice outline was therefore resized
from the measured area after placement and timing repair (140 x 175 um) and
checked again after routing, where it gives 46.2% (run s07). Run s08 took
about 470 um2 of hold buffers out of the clock tree stage and shrank the
outline to 140 x 168.48 um, again at 46.2%.

The slices use M1 to M6, and the top uses M1 to M7. The top's north-south
buses (dispatch, slice credits and the return chain) run on M7 over the
slices, with repeaters and the return stages in the channels. M7 is vertical
with a 64 nm pitch, so a slice's width offers 140 / 0.064 = 2,187 tracks. The
track demand over a slice is derived below.

==================================================  ======
Signals on M7 over a slice                          Tracks
==================================================  ======
dispatch bus: 416 data, 4 valid, 4 slice credits      424
return chain between stages: 163 data, 1 valid        164
total                                                 588
==================================================  ======

The buses take 588 of 2,187 tracks (27%) over slices 1 and 2, where both
pass. The rest is left for the top's M7 power straps.

8 Power grid
============

The slice grid has M1 and M2 rails and M5 and M6 straps over the whole slice,
the SRAMs included (their supply pins are on M4). The slice's supply pins are
its M6 straps. The top adds M7 straps over the whole strip and connects them
to the slices' M6 pins and to its own M6 straps. The top's supply pins are its
M7 straps.

The drops of the two levels add, so the 2% static drop a rail is shared out
as below. The millivolt figures are at the typical supply of 0.70 V.

=====  =====  =========  ==========================================
Level  Share  Drop       SRAM power assumed
=====  =====  =========  ==========================================
slice  1.2%   8.4 mV     5 mW for each 256x128 SRAM, 15 mW a slice
top    0.8%   5.6 mV     4 mW for each 64x256 SRAM, 12 mW in all
=====  =====  =========  ==========================================

The top grid also carries the four slices' current. The top's sign-off gives
each slice instance the power of the slice's own sign-off run, so the top grid
is sized for it. The logic power of both levels is to be measured from the
top bench's workload run.

9 Timing budgets
================

Every path that crosses the slice boundary is registered on both sides. The
budgets below are set at the slow corner, and the slice's sign-off holds its
share as the port budgets of the last column.

=============  ==============================  ===========================  =============================  =====================
Path           Launch                          Wire                         Capture                        Slice port delay
=============  ==============================  ===========================  =============================  =====================
dispatch       dispatcher register, north cap  up to about 560 um of M7,    slice input register within    input 750 ps
                                               repeaters in the channels    250 ps of the pin
slice credit   slice register within 200 ps    as dispatch                  dispatcher                     output 800 ps
               of the pin
result         slice result register within    channel                      return stage buffer below      output 800 ps
               200 ps of the pin                                            the slice
result credit  return stage register           channel                      slice register within 250 ps   input 750 ps
                                                                            of the pin
=============  ==============================  ===========================  =============================  =====================

The dispatch wire runs from the north cap (y = 806 um) to slice 3's north
edge (y = 249 um), 557 um down the strip, plus the run across the slice to
its pin. The dispatch inputs (disp_valid, disp_data) also have a minimum
delay of 100 ps (10% of the period), which the top holds with its repeaters
and, for the nearer slices, its own hold buffers. The slice then needs no
hold buffers on these 417 inputs, whose delay would come out of its 250 ps
capture window. Every other slice input has a minimum delay of 0. Clock skew between a top register and a slice register on these
paths is within 50 ps. The top's clock tree balances each slice's clock pin
against the slice's own insertion delay, and flat timing across the levels is
the project's own check.

The top's stream ports have the external delays below, on their own clocks.
The other clocked ports are held within 40% of their clock.

==================  ============  ========  ===============
Ports               Direction     Clock     External delay
==================  ============  ========  ===============
srs_t*              in and out    srs_clk   560 ps
pred_t*             in and out    core_clk  400 ps
==================  ============  ========  ===============

The precoder is adjacent, which is why the prediction ports get the smaller
delay. LVT cells are used freely, and SLVT cells are limited to 28% of the
cells. Two latencies are fixed by the two-state interleave and can't be
pipelined away. The reciprocal returns its result at most 10 cycles after
the cycle in which its operand is applied. ``rls_recip_pipeline`` takes 5,
and the frame table is built on that latency. The lanes' complex accumulate
closes in one cycle.

10 Throughput
=============

A slice must finish an update in at most 120 core cycles in steady state,
and the block must refresh all 128 states within 3,900 cycles. A slice
completes one update a frame, 107 cycles with its start cycle (section 3),
while consecutive operations of the slice belong to different states.
Operations of one state alone take 214 cycles each, a ph1 and a ph2 frame,
because an operation of the state that enters ph2 is held until that
write-back ends. The four slices work in parallel on 32 states each, so a
round takes 32 x 107 = 3,424 cycles. The target counts between the last
predictions of consecutive rounds in steady state (section 12). A round in
ascending order into an idle block ends at most 3,570 cycles after the last
beat of its first request is taken (``make top-orders``, 40 seeds, runs/orders.rst).

The target holds for a round in ascending state order, or in any order in
which every four consecutive SAMPLEs go to four different slices. Other
orders are slower, because the dispatcher sends in request order and a state
whose slice has no credit holds back the others. In the same runs a new
random order of the 128 states each round took 4,378 to 5,894 cycles a
round, 5,161 on average over 40 seeds, and states grouped by slice took
12,912.

The streams are not the limit. A round is 256 SRS beats (320 ns at 1.25 ns)
and 256 prediction beats (256 cycles), and it holds the dispatch bus for 128
cycles.

11 Test and late changes
========================

Each slice has four scan chains. The top has eight: chains 0 to 3 run through
the four slices in series, chains 4 to 6 hold the top's core_clk flops and
chain 7 its srs_clk flops. No chain mixes clocks or ends on the first stage of
a synchronizer.

Two functional ECOs follow netlist freeze. They are applied to the routed
slice and so to all four instances, and each one makes a revision of the
slice. The base RTL stays as frozen, and the RTL change of each ECO is a
patch that make applies to a copy of it (``make eco-rtl-b``, ``make
eco-rtl-c``). The revisions are listed below.

========  ==========================================  ===========================  ========================
Revision  RTL                                         Function                     Sign-off configuration
========  ==========================================  ===========================  ========================
A         ``rtl/`` as frozen                          base                         ``rls_slice.toml``
B         A with ``eco/eco1_update_skip.patch``       update skip                  ``rls_slice_b.toml``
C         B with ``eco/eco2_saturation_flag.patch``   update skip and saturation   ``rls_slice_c.toml``
                                                      flag
========  ==========================================  ===========================  ========================

The base revision updates unconditionally until the update-skip rule is
approved after field trials. Synthesis removes every net that drives
nothing, so the base revision gives each net that an ECO needs a real load,
and each ECO changes only the logic listed below. The names are those of
``rls_sequencer`` and ``rls_result_stage``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - ECO
     - Kept in the base revision
     - Changed by the ECO
   * - 1, update skip. No write-back when the sample's SNR estimate is below
       the threshold, with the prediction still issued.
     - The SNR compare (``snr_below_threshold``) drives the flag register
       ``below_threshold`` of each slot. The write-back enable is a register
       per slot (``writeback_enable``) that gates every write of U', D' and
       W' and the configuration write of es', ul', wexp' and wl', and drives
       ``updated``. y is read from the weight SRAM after the write-back step.
     - The below-threshold term joins the input of ``writeback_enable[0]``
       and ``writeback_enable[1]``. No register is added.
   * - 2, saturation flag. The spare result-header bit is set when the
       update saturates (section 11.2).
     - The engine's saturation signals (``sat_recip`` for the reciprocal,
       ``sat_exp`` for every other source) drive the per-slice saturation
       count. The spare bit is tied low and listed as a constant output.
     - One flag register per slot (``saturation_flag[1:0]``), its copy in the
       retire token (``token_saturation``) and bit 162 of the result stage's
       ``word`` register, which drives the spare bit. Four registers in all.

11.1 Update skip
----------------

In revisions B and C, a SAMPLE whose SNR estimate is below its state's
threshold (unsigned compare) is not written back. The update is still
computed and the prediction is still issued, from the stored weights and
wexp, which are those before the sample. U, D, W, es, ul, wexp and wl keep
their values, and the result carries ``below_threshold`` = 1 and
``updated`` = 0. The top writes the history of every accepted sample,
skipped or not, so the next sample of the state updates the unchanged state
with the regressor of its own two previous samples.

A threshold of 0 never skips, because no estimate is below it. The threshold
is 0 after a core reset, so revision B behaves as revision A until a
threshold is set. A threshold of 65535 skips every sample except one whose
estimate is 65535. RESET_MATRIX is written whatever the threshold. A
configuration read returns the same fields as in revision A: the threshold as
last set and es, ul, wexp and wl as last written back, so skipped updates
leave those fields unchanged in the read-back.

11.2 Saturation flag
--------------------

In revision C, bit 162 of the result word (``saturation``, bit 34 of the
result header) is 1 in the result of a SAMPLE whose update saturated, and 0
in every other result. An update saturates on any of the sources below:

* a saturated reciprocal,
* a clipped part or term of U' or W',
* es' out of range,
* wexp' at its ceiling,
* an entry of D at its floor.

These are the sources of sat_r and sat_e in Aldergrove-RLS numerics,
section 3. The flag covers that result only. A slot's flag is cleared when
the slot starts an operation and set when the operation's saturations are
counted, so it never carries over to a later result, and no read clears it.

The flag marks exactly the SAMPLEs that the saturation count counts. That
includes a skipped update whose arithmetic saturated, which carries
``updated`` = 0 beside the flag. The count itself is unchanged by the ECO. It
also counts every SET_LAMBDA whose reciprocal saturates, although
configuration results never carry the flag, and READ_CONFIG returns it
without clearing it.

11.3 Physical change
--------------------

The clock tree, macros, pins and power grid stay frozen. Beyond an ECO's own
cells, at most 1% of the slice's cells may move or resize, which is 625 of
the 62,535 cells of the routed base slice (run s08, before the factored
update; the slice on the factored update has no layout yet). The sign-off
configurations split it into at most 125 moved and 500 resized cells, so that
no mix of the two passes 1%. New flops join existing
clock leaves and scan chains, and room is left near the write-back and result
logic for the ECO cells. Each ECO is a script on the routed database of the
revision before it, and it is proven equivalent to its patched RTL. Each
revision's sign-off configuration includes the slice's limits and adds a
frozen-layout table with these bounds.

12 Verification figures
=======================

A bit-exact Python model comes first and writes the test inputs. The slice has
a self-checking testbench at its dispatch and result ports, and the top has
one at its streams. The benches print the figures below, which the limits
name.

========================  ===============  ======================================================  ===========
Figure                    Bench run        Meaning                                                 Limit
========================  ===============  ======================================================  ===========
``update_cycles``         slice workload   core cycles per completed update, over at least 64      section 10
                                           updates in steady state
``refresh_cycles``        top workload     core cycles between the last predictions of two         section 10
                                           consecutive rounds of 128 states, the largest over at
                                           least three steady rounds, with pred_tready high
========================  ===============  ======================================================  ===========

The predictions are also held to the limits of Aldergrove-RLS numerics,
section 6, against floating-point RLS, by the model tests and by the top
testbench's tracking runs. The top testbench's workload run also gives the
activity for the power figures.
