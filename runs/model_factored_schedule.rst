.. ===========================================================================
.. model_factored_schedule.rst : frame table of the factored update
.. ===========================================================================

==============================================
Model run: frame table of the factored update
==============================================

1 Result
========

The factored update of ``model/rls_factored.py`` fits a frame of 97 cycles
on two lanes, 96 issue steps and one boundary cycle, against the limit of
120. One update completes per frame in steady state, so a slice refreshes its
32 states in 32 x 97 = 3,104 cycles, within the 3,900-cycle target. The
frame answers rows 19 and 25 of the Aldergrove-RLS design review, section 2,
before any RTL of the update exists. It was produced and checked by::

    python3 model/factored_schedule.py
    python3 model/factored_schedule.py --bad

The first command prints the frame table and ends with these lines::

    frame 97 cycles (96 issue cycles and a boundary cycle), limit 120
    lanes 181 issues (lane0 92, lane1 89), 93.3% of 194 lane cycles, 94.3% of 192 issue cycles
    PASS frame of 97 cycles, every check met

The second lets the scheduler ignore the operand alpha8 of the reciprocal
inv7, and the checker rejects the table with exit status 1::

    ERROR inv7 at 0 needs alpha8, ready at 38
    FAIL violations: 1, frame of 97 cycles

The lanes set the frame. Their bound is 92 cycles (181 issues on two lanes
and the boundary cycle). Of the 192 lane slots of the issue steps, 11 stay
idle, and the scheduler finds no table at 92 to 96 cycles. It is greedy, so
97 is the least frame that it found and not a proven minimum. The scalar
chain is not critical. Every value that ph2 takes from ph1 is ready by
cycle 66 of ph1, 31 cycles before ph2 begins.

2 Frame
=======

Each update occupies a slot for a ph1 frame and a ph2 frame, and in every
frame one slot is in each half, as in the Aldergrove-RLS slice schedule. The
ph1 slot forms f, the scalar chain (energies, alpha, the eight reciprocals,
d', v and g), the t products, the partial gains, es', k, e and wexp'. The
ph2 slot writes U', D' and W' back and forms y. The scalar work therefore
stays in ph1, where the other slot's write-back work covers its latency,
and ph2 needs no scalar unit except the tracking of ul' and wl'.

The script builds every operation of one SAMPLE update as a node with its
unit, latency, operands and SRAM words. A list scheduler places the lane
jobs (one block of U, one word of W or one pair of sums each) and the
scalar nodes in order of their latest start, at the earliest cycle where
the units, ports and registers folded onto one frame are free. The checker
takes only the finished table and derives readiness, port use, register
occupancy and the order of reads and writes from it again. Both lanes work
in lockstep, so in every step they issue for the same slot and the same pass
and one step word drives both, as today.

The lane segments of a frame are listed below, in frame cycles.

=======  ====  ====  ======  ==================================================
Cycles   Half  Pass  Issues  Work
=======  ====  ====  ======  ==================================================
0-1      ph2   W'    4       word 0
2-17     ph1   f     29      block columns 0 to 3, lane 0 even and lane 1 odd
                             columns of U
18-21    ph1   t     6       blocks (0,0), (0,1), (1,1)
22-23    ph2   W'    4       word 1
24-28    ph1   t     9       blocks (0,2), (1,2), (2,2)
29-30    ph2   U'    4       block (0,1) with its mirror
31-37    ph1   t     13      blocks (0,3), (1,3), (2,3), (3,3)
38-53    ph1   e     32      e0 and e1 in 38-45, e2 and e3 in 46-53
54-65    ph2   W'    24      words 2 to 7
66-78    ph2   U'    24      blocks (0,2), (0,3), (1,2), (1,3), (2,3), then
                             the four diagonal blocks
79-94    ph2   y     32      y0 and y1 in 79-86, y2 and y3 in 87-94
95                   0       no issue
96                           boundary cycle
=======  ====  ====  ======  ==================================================

Lane 0 idles in the last step of block columns 1 to 3 of the f pass,
because its even column has one entry fewer. One lane idles in the six
steps that hold a single diagonal block (18, 21, 28, 37, 77 and 78), and
both idle in step 95.

The scalar and control events are listed below with their occupancy of
the 97 cycles. The cycles are those of the frame in which the events fall.

===================  ===  =====  ====  ======  ====================================
Unit                 Ops  Occ.   Half  Cycles  Work
===================  ===  =====  ====  ======  ====================================
configuration read   1    1%     ph1   0       lambda, ilam, es, ul, wexp, wl,
                                               threshold
write-back enable    1    1%     ph1   2       threshold compare
fmul                 32   33%    ph1   5-50    a_j (8), d alpha, held and forgot
                                               of d' (24)
c_scale and energy   31   32%    ph1   13-61   energy (8), v (8), g (7), k (8)
fadd                 8    8%     ph1   19-36   alpha1 to alpha8
reciprocal           8    8%     ph1   21-38   inv0 to inv7
floating adder       28   29%    ph1   29-58   partial gains
exponent maximum     28   29%    ph1   34-63   es' pairs, one a cycle
hold select          8    8%     ph1   41-52   d' from held, forgot and the limits
es' and wexp'        2    1%     ph1   64      limits and sat_e
wl' and ul'          2    1%     ph2   74, 87  from the W' and U' write data
configuration write  1    1%     ph2   88      es', ul', wexp', wl'
result push          1    1%     next  6       y, header, saturation flag
===================  ===  =====  ====  ======  ====================================

The f pass takes its accumulator lsb from es and ul of the configuration
read in cycle 0. They are ready in cycle 2, when its first issue falls, so
no pass over U is needed to find the largest entry first.

The d' of each entry takes three fmul (d_j alpha_j, times inv_j for held,
times ilam for forgot) and then one cycle of hold select. The select takes
forgot, or held when forgot is above D_EXP_MAX (the largest value there
when held is above it too), or the floor when forgot is below D_EXP_MIN.
The energy shares the two 16x16 multipliers of c_scale, which brings that
unit to 32%, beside the fmul at 33%.

The other kinds take cycles and units of the SAMPLE's own table, so any
pair of kinds in the two halves of a frame uses no more than two SAMPLE
halves. The checker confirms this for each kind.

==============  ===============================  ================================
Kind            ph1                              ph2
==============  ===============================  ================================
SAMPLE          as above                         as above
SET_LAMBDA      configuration read, reciprocal   lambda and ilam written at 88,
                of lambda at 21 (the cycle of    result at 6 of the next frame
                inv0)
SET_THRESHOLD   none                             threshold written at 88, result
RESET_MATRIX    none                             initial P and W words written in
                                                 the write cycles of U', D' and
                                                 W', initial es, ul, wexp and wl
                                                 written at 88, result
READ_CONFIG     configuration read at 0          result from the configuration
==============  ===============================  ================================

3 Memory access
===============

A lane issued in step s needs its word read in s + 1 or earlier, and the
word stays in the read register or its one hold register until step s + 2
of its last use. A word read and rewritten in one pass is written 11
cycles after its read, as today, because U' and W' keep a latency of 9.
When the upper word and its mirror lie in the same SRAM, the second is
read one cycle earlier and written one cycle later. The accesses of every
word are listed below in frame cycles. Reads of f and t fall in the ph1
frame, and those of U' in the ph2 frame.

=======  ====  =======  =======  =======  ========
SRAM     Word  f read   t read   U' read  U' write
=======  ====  =======  =======  =======  ========
p_left   P00   3        19       77       87
p_left   P01   4        20       30       41
p_left   P10   2        18       29       42
p_left   P11   6        22       76       88
p_left   P20   7        25       67       78
p_left   P21   9        27       71       82
p_left   P30   12       32       69       80
p_left   P31   14       34       73       84
p_right  P02   7        25       67       78
p_right  P03   12       32       69       80
p_right  P12   9        27       71       82
p_right  P13   14       34       73       84
p_right  P22   11       29       77       88
p_right  P23   16       36       75       86
p_right  P32   15       35       74       87
p_right  P33   18       38       79       89
=======  ====  =======  =======  =======  ========

The weights SRAM is read by e in ph1 and by W' and y in ph2. Word i is read
by e at 39 + i and 47 + i, read by W' and written 11 cycles later, and read
by y at 80 + i and 88 + i. Word 0 is read by W' at 1 and written at 12,
word 1 at 23 and 34, and words 2 to 7 at 55 + 2(i - 2) and 66 + 2(i - 2).
The last W' write (word 7 at 76) comes 11 cycles before the y read of that
word (87), so y is formed from the stored W' without forwarding. Each P
SRAM sees 32 accesses a frame (33%) and the weights SRAM 48 (49%).

4 Margins
=========

Each dependency that crosses a pass or the frame boundary is met with the
margin below, in cycles of one update counted from the start of its ph1
frame (ph2 starts at 97).

=========================  =====  =============================  =====  ======
Producer                   Ready  Consumer                       Needs  Margin
=========================  =====  =============================  =====  ======
f7                         28     energy7                        30     2
alpha8                     38     inv7                           38     0
inv7                       48     last k                         61     13
last partial gain          61     es'                            64     3
es'                        65     first U' issue                 126    61
wexp'                      66     first W' issue                 97     31
d'                         53     first diagonal write           184    131
W' word 7 written          174    its first y read               184    10
last y                     200    result push                    200    0
configuration write        186    next same-state configuration  194    8
                                  read
last P write               187    next same-state P read         196    9
last SRAM write            187    frame end                      194    7
=========================  =====  =============================  =====  ======

The last three rows hold because the sequencer keeps today's rule that an
operation whose state is in the ph2 slot waits one frame. Without that
rule the next update of a state would start one frame later instead of two,
and the checker counts 45 reads and writes out of order.

The critical path of ph1 runs from the configuration read through the f
pass of column 7 (cycles 11 to 17), v7 at 28, t67 at 37, its partial gain
at 58 (the floating adder is busy from 37 to 58), k6 at 61 and wexp' at 64,
ready at 66. The path of ph2 is set by the lanes and not by dependencies.

5 Choices
=========

U is read from the P SRAMs in each of the f, t and U' passes. A register
file of U per slot would hold 28 entries of 64 bits, 1,792 flops a slot
and 3,584 for both, and would save only the 16 reads of the t and U'
passes in each P SRAM a frame. The P SRAMs are busy in 32 of 97 cycles
and the lanes set the frame, so the register file would not shorten it.

The split keeps every scalar operation in ph1, which leaves 31 cycles of
slack at the boundary. The cost is the state that a slot carries into ph2:
the 28 taps, g (7), k (8), e (4) and D' (8), besides z and the exponents.
At about 42 bits a complex float this is about 2,200 flops a slot, of which
the taps are 1,180. This is an estimate from the formats and not a
synthesis figure.

Both lanes issue from one step word. Independent lanes would let a
single diagonal block of one slot fill an idle lane of the other, but they
need a second step word, operand path and write-back path in every cycle.

6 Assumptions and needs from the RTL
====================================

The units below are assumed, since their RTL is not written. The latency
counts from issue to the first issue that can use the result.

==================  ====  =======  ================================================
Unit                Rate  Latency  Note
==================  ====  =======  ================================================
lane, float result  1     10       e, and 11 for f and t, which normalize U on
                                   the read path
lane, fixed result  1     9        U', W', y
floating adder      1     3        one complex-float add, partial gains
fmul, fadd          1     2        each, format F
c_scale, energy     1     3        one unit, the two 16x16 multipliers shared
reciprocal          1     10       one operand a cycle
exponent maximum    1     1        running maximum of es' in the ph1 slot
configuration bank  1, 1  2        one read port (registered, with the f and e
                                   lsb and normF of lambda) and one write port
SRAM read           1     2        registered, then captured for scalar use
SRAM write          1              two cycles after the last datum is usable
==================  ====  =======  ================================================

An SRAM port takes one read or one write a cycle. The sample (x, d, z and
the header) is in the slot's vector file at the start of ph1, as today.

The frame needs these features from the RTL:

* A step table of 96 issue steps, with the pass, slot and operand indices of
  both lanes and the SRAM addresses of each step, and the scalar unit's own
  table of its 145 operations in ph1.
* A read register and one hold register on each SRAM output, and a write
  register with one word of hold for a mirror that waits for its port.
* Up to four complex-float operands from the vector file in one step (two
  taps and two g in the U' pass).
* The carried state of section 5 in each of the two slots, valid from ph1
  until its last use in ph2.
* No stall inside a frame, as today, since the table fixes every cycle of
  both slots.
* The es, ul, wexp and wl fields of the configuration bank in place of
  sigma.

The riskiest assumptions for the RTL are the normalizing lane outputs
within 10 cycles (a 36-bit leading-zero count and shift after the
accumulate), the normalization of a 32-bit U entry from two SRAM words in
one added cycle, and the floating adder closing one add a cycle at 3
cycles, since it is busy for 28 cycles of the frame. A scratch run of the
script with every lane latency, the floating adder and the reciprocal each
one cycle slower, all at once, also found a table of 97 cycles that met
every check. Any change of a latency needs the script to be run again.

Unit RTL written after this table, in ``rtl/factored/`` with benches of its
own, has these latencies: the reciprocal 5, the floating adder and the
scaler 3, fmul and fadd 2, the d' select 1, and the lane 7 cycles from the
last issue at its ports to a normalized or fixed result. The lane gives
both kinds of result at one latency, because with 10 and 9 a normalized
pass followed by a fixed one (steps 21 to 22, 28 to 29 and 53 to 54) would
return two results in one cycle. Today's 9 cycles count three in front of
the lane (address, SRAM read, operand select), so counted the same way the
new lane's results are due 10 cycles after their step, which meets the
normalized figure of the table and misses the fixed one by a cycle unless
the operands reach the lane in two. The script was not run again with
these figures. A scratch synthesis of the lane at 1000 ps on the slow
corner, unplaced, gave 17,018 cells (13,322 for today's lane by the same
script) and 198 ps of slack on its worst stage.

7 Not checked
=============

No RTL of the factored update exists, so no timing, area or power was
checked, and the unit latencies are assumptions. The step table was not
compared against a cycle-accurate model of the arithmetic. The vector file
ports, the stalls at the frame boundary and the frame with LANES = 1 or 3
were not modelled. The script proves only that the table meets its own
rules for a SAMPLE and the other kinds in steady state.
