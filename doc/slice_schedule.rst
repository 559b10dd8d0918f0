.. ===========================================================================
.. slice_schedule.rst : frame table of the slice's update engine
.. ===========================================================================

===================================
Aldergrove-RLS slice schedule
===================================

The slice runs its update as a fixed frame of 106 cycles, 105 issue cycles
and one boundary cycle, followed by a start cycle in which the sequencer
decides the next frame. Two slots take part in every frame. The slot in its
first half (ph1) reads U and D, forms f = U^H x, the scalar chain (energies,
the eight partial sums alpha, their reciprocals, d' and the gains g), the
partial gains and their taps, k and e, and the exponents es' and wexp', and
writes back U' and D'. The slot in its second half (ph2) writes back W' and
forms the prediction y. Only k, e and the slot's exponents and flags pass
from ph1 to ph2. At the end of the frame the ph1 slot moves to ph2, the ph2
operation retires, and the next operation in dispatch order enters ph1. The
arithmetic is that of the Aldergrove-RLS numerics, sections 3 and 4.

The frame table is produced by ``model/factored_schedule.py``, which also
checks it, and ``model/gen_engine_table.py`` turns it into the engine's
control table (``rtl/rls_factored_table_pkg.sv``). The sections below
summarize that table.

1 Frame
=======

In each issue cycle both lanes issue for the same pass and slot. The lane
segments of a frame are listed below, in frame cycles.

=======  ====  ======  ======  ==================================================
Cycles   Half  Pass    Issues  Work
=======  ====  ======  ======  ==================================================
2-18     ph1   f       29      f = U^H x, block columns 0 to 3
20-42    ph1   t       28      t = u v, one product for each strict upper entry,
                               with W' words 0 and 1 (ph2) in 21-22 and 27-28
43-58    ph1   e       32      e0 and e1 in 43 to 50, e2 and e3 in 51 to 58
59-70    ph2   W'      24      words 2 to 7
75-88    ph1   U'      28      every block
89-104   ph2   y       32      y0 and y1 in 89 to 96, y2 and y3 in 97 to 104
105                    0       boundary cycle
=======  ====  ======  ======  ==================================================

The lanes carry 181 issues a frame, 86.2% of the 210 issue slots. The
scalar units are listed below with their operations and busy share of the
106 cycles.

=====================  ===  =====  ======  ====================================
Unit                   Ops  Occ.   Cycles  Work
=====================  ===  =====  ======  ====================================
fmul                   32   30%    2-65    d energy, d alpha, held and forgot
fadd                   8    8%     22-50   alpha1 to alpha8
reciprocal             8    8%     26-54   inv0 to inv7
scaler and energy      31   29%    13-70   energy, v, g and k
floating adder         28   26%    31-65   partial gains
exponent maximum       28   26%    38-71   es' bound, one tap a cycle
d' select              8    8%     44-69   d' from held, forgot and the limits
es' and wexp'          2    2%     72-75   limits and sat_e
configuration write    1    1%     82      es', ul', wexp', wl' of the ph2 slot
=====================  ===  =====  ======  ====================================

2 Engine pipeline
=================

Every unit takes its operands from the engine's value registers through an
operand register and writes its result to a value register, so a result is
usable two cycles after the unit's own latency. The lanes issue from the
stages below, counted from the issue cycle of the table.

=====  =====  ==============================================================
Stage  Cycle  Work
=====  =====  ==============================================================
A      0      word parts picked from the read registers, U entries assembled
B, C   1-2    U entry normalized (each entry has its own exponent)
D      3      issue fields: operands, shifts, lsb and rounding of the pass
lane   4-10   multiply, align, accumulate, normalize or round (7 stages)
--     11     result usable from its value register or write register
=====  =====  ==============================================================

The units' own latencies are: lane 7, reciprocal 5, scaler 3, floating adder
3, fmul and fadd 2, d' select, es' and wexp' 1.

3 Memory access
===============

A word read in cycle r is registered in one of two read registers of its
SRAM in cycle r + 1 and is used by lane issues from cycle r + 2. Each SRAM
has three write registers. A lane result of U' or W' is placed in its write
register as it arrives, and the word is written in the cycle after its last
part. The D' parts of a diagonal block come from the d' registers of the
slot at the write. An off-diagonal block of U' is written twice, the high
halves to the upper block and the low halves to its mirror.

The P SRAMs are busy in 32 cycles of the frame and the weights SRAM in 48.
The last W' write (word 7 in cycle 81) precedes the y pass's first read of
that word (cycle 94), so y is formed from the stored W' without forwarding.
The U' and D' writes of a slot end in cycle 100 of its ph1 frame.

4 Configuration events
======================

The configuration bank has one registered read port. Its events are listed
below.

=====================  ====  ================================================
Cycle                  Slot  Event
=====================  ====  ================================================
start cycle            ph1   read of the state that enters ph1
0                      ph1   the word reaches the engine (lambda, ilam, es,
                             ul, wexp, wl) and the threshold compare
1                      ph1   write-back enable registered
81                     ph2   read of the ph2 state for the merge
82                     ph2   write (SAMPLE: es', ul', wexp', wl'; SET_LAMBDA:
                             lambda and ilam; SET_THRESHOLD: threshold;
                             RESET_MATRIX: the initial fields) and the
                             saturation count
83                     ph2   read of the ph2 state for the result data
84                     ph2   configuration result data registered
=====================  ====  ================================================

The prediction is complete 10 cycles after the boundary cycle of the ph2
frame, when the result is pushed. The write-back enable of a slot, read in
its ph1 frame, gates its U', D' and W' writes and the configuration write of
a SAMPLE.

5 Operations
============

Every operation occupies a slot for one ph1 frame and one ph2 frame and
returns one result word after its ph2 frame. Results therefore leave in
dispatch order. The work of each kind is listed below.

==============  ================================  ===============================
Kind            ph1                               ph2
==============  ================================  ===============================
SAMPLE          reads, f, scalar chain, t,        W' written, y, result data y
                partial gains, e, k, es',
                wexp', U' and D' written
SET_LAMBDA      reciprocal of lambda in the       lambda and ilam written at 82,
                cycle of inv0                     result data from the
                                                  configuration
SET_THRESHOLD   none                              threshold written at 82
RESET_MATRIX    initial U and D words in the      initial W words in the write
                write cycles of U' and D'         cycles of W', initial fields
                                                  written at 82
READ_CONFIG     none                              result data from the
                                                  configuration
==============  ================================  ===============================

A request kind outside 0 to 4 is answered as READ_CONFIG.

6 Frame start, holds and stalls
===============================

In the start cycle the sequencer starts the next frame under the rules
below.

* An operation whose state is that of the slot entering ph2 is held, and that
  slot's frame runs with an empty ph1. The held operation enters ph1 one frame
  later, after the other operation's write-back has ended. This applies to
  configuration operations too. The frame table relies on this rule: the
  next update of a state reads its words at least 23 cycles after the
  last write of the previous one.
* A frame with a ph2 operation starts only while fewer than two results are
  owed (results retired or in flight and not yet sent). The result stage holds
  one word, so a late result credit stops the slice at a frame boundary and
  never inside a frame.
* With no ph2 operation and no admissible waiting operation, the sequencer
  waits in the start cycle.

The input queue holds three operations: the two slots and one waiting entry.
An entry is freed, and disp_credit pulses, when its result word is pushed.

7 Reset sweep
=============

After rst_n rises, the slice writes the initial contents of all 32 states in
256 cycles. Each cycle writes one word of p_left, p_right and weights at the
same address and the configuration of state address / 8 (lambda 32113, ilam
(16718, 0), threshold 0, es 8, ul 0, wexp -4, wl 0). A diagonal block is
written with D = (25600, 6) in its parts 0 and 3, every other word with
zeros, so that P = 100 I. Three disp_credit pulses follow, one every other
cycle.

8 Update time
=============

A frame and its start cycle take 107 cycles, and in steady state every frame
completes one update. The update time is therefore 107 cycles, against the
specification's 120, and a round of 32 states takes 32 x 107 = 3,424 cycles
per slice, within the 3,900-cycle refresh target. The slice workload run of
the slice testbench (32 states, 5 rounds) measured ``FIGURE update_cycles
107``. The frame table maps the update onto exactly two lanes, and
elaboration stops with an error for any other value of LANES.
