.. ===========================================================================
.. interface.rst : ports, packets, words and ordering rules
.. ===========================================================================

==========================
Aldergrove-RLS interface
==========================

The block takes SRS estimates and configuration packets on one 128-bit
AXI4-Stream (``srs_t*``, on ``srs_clk``) and returns one result packet for
every accepted request on a second 128-bit AXI4-Stream (``pred_t*``, on
``core_clk``). Everything that a user or a testbench can observe is defined
here. Numeric formats and the update arithmetic are in the numerics document
(Aldergrove-RLS numerics, sections 1 to 6).

1 Top-level ports
=================

The ports of ``rls_top`` are listed below. Edges refer to the 6:1 strip
described in the Aldergrove-RLS specification, section 7.

=================  =====  =====  ==========  =========================================
Port               Dir    Width  Clock       Function
=================  =====  =====  ==========  =========================================
core_clk           in     1      --          core clock, 1.0 GHz
srs_clk            in     1      --          SRS ingest clock, 800 MHz, asynchronous
core_rst_n         in     1      async       core domain reset, active low
srs_rst_n          in     1      async       ingest domain reset, active low
srs_tdata          in     128    srs_clk     SRS stream data
srs_tvalid         in     1      srs_clk     SRS stream valid
srs_tlast          in     1      srs_clk     last beat of a packet
srs_tready         out    1      srs_clk     SRS stream ready
pred_tdata         out    128    core_clk    prediction stream data
pred_tvalid        out    1      core_clk    prediction stream valid
pred_tlast         out    1      core_clk    last beat of a packet
pred_tready        in     1      core_clk    prediction stream ready
scan_en            in     1      --          scan shift enable, 0 in functional mode
test_mode          in     1      --          test mode, 0 in functional mode
scan_in            in     8      --          scan chain inputs
scan_out           out    8      --          scan chain outputs
=================  =====  =====  ==========  =========================================

SRS pins are on the north edge, prediction pins on the south edge, and
clocks, resets and scan pins on the west edge.

2 Stream protocol
=================

Both streams follow AXI4-Stream: a beat transfers on a rising edge of its
clock where valid and ready are both 1. Valid never depends on ready. Once
``pred_tvalid`` is 1 it stays 1, with ``pred_tdata`` and ``pred_tlast``
stable, until the beat transfers. ``srs_tready`` can rise and fall while
``srs_tvalid`` is 0 or 1.

Every packet ends with a beat that has tlast set. A packet is either a
request (SRS stream) or a result (prediction stream).

3 Request packets
=================

A request starts with a header beat. The header fields are listed below.
Bits not listed are ignored.

===========  ======  ==================================================
Bits         Field   Meaning
===========  ======  ==================================================
127:112      marker  16'hA5C3 in every header
111:108      type    request type (table below)
107:104      length  beats in the packet, header included
103:98       tag     6-bit tag, echoed in the result
31:16        value   SNR estimate (SAMPLE), lambda or threshold (SET_*)
6:0          state   prediction state, 0 to 127
===========  ======  ==================================================

The request types are the following.

=====  =============  ======  ================================================
Type   Name           Length  Action
=====  =============  ======  ================================================
0      SAMPLE         2       one RLS update of the state and a prediction
1      SET_LAMBDA     1       sets lambda (unsigned Q1.15) and its reciprocal
2      SET_THRESHOLD  1       sets the update threshold (unsigned, SNR units)
3      RESET_MATRIX   1       sets P and W of the state to their initial values
                              and keeps its history, lambda and threshold
4      READ_CONFIG    1       reads the state's configuration back
=====  =============  ======  ================================================

The second beat of a SAMPLE is the sample s(t): four complex coefficients
with signed 16-bit parts (Q1.15). Coefficient c occupies bits
[32c+31:32c], with the real part in the low half and the imaginary part in
the high half. The same packing is used for every complex vector in this
document.

A header is accepted when its marker is 16'hA5C3, its type is 0 to 4, its
length equals the length of that type, and tlast is set exactly on the
packet's last beat. Otherwise the ingest drops every beat up to and
including the next beat with tlast set, and adds one to the drop count
(16 bits, saturating, cleared by a core reset and kept through an srs reset).
A dropped packet produces no result. A packet whose tlast comes early (a
SAMPLE header with tlast) or late (a beat after the expected last one) is
dropped whole in the same way. A malformed packet is counted once the beat
that makes it malformed has reached the core side of the ingest, also when an
srs reset then cuts the packet. A packet cut before that beat is dropped
without counting.

4 Result packets
================

Every accepted request produces exactly one result packet of two beats: a
header beat, then a data beat with ``pred_tlast`` set. The result header
fields are listed below. Bits not listed are 0.

===========  ================  =============================================
Bits         Field             Meaning
===========  ================  =============================================
127:112      marker            16'hA5C3
111:108      type              request type + 8 (8 = prediction)
107:104      length            2
103:98       tag               the request's tag
34           saturation        update saturated a reciprocal or limited a
                               value of the state (revision C), else 0
33           updated           write-back of the update took place
32           below_threshold   SNR estimate below the state's threshold
31:16        snr               the request's SNR estimate (SAMPLE), else 0
6:0          state             the request's state
===========  ================  =============================================

For a SAMPLE, the data beat is the prediction y of the next sample, four
complex coefficients in Q1.15. For every configuration request, the data beat
is the state's configuration after the request has acted. Bits 79:0 are the
state's word of the slice's configuration bank, and the exponents and bit
lengths in it are those of the Aldergrove-RLS numerics, sections 3 and 5.

===========  ==================================================================
Bits         Field
===========  ==================================================================
15:0         lambda, unsigned Q1.15
31:16        reciprocal of lambda (ilam), mantissa
39:32        reciprocal of lambda (ilam), exponent (signed)
55:40        threshold
63:56        es, storage exponent of U (signed, -128 to 32)
68:64        ul, bit length of the largest stored part of U (0 to 31)
73:69        wexp, exponent of W (signed, -4 to 14)
78:74        wl, bit length of the largest part of W (0 to 16)
79           0
95:80        saturation count of the state's slice (16 bits, saturating)
111:96       ingest drop count at the time the request left the dispatcher
127:112      0
===========  ==================================================================

After a core reset, bits 95:0 of every state's configuration read are
0x0000_038008_0000_00_414E_7D71, grouped by field from bit 95 down. These
are lambda 32113, ilam (16718, 0), threshold 0, es 8, ul 0, wexp -4, wl 0
and a saturation count of 0.

The flags of a result header are defined for SAMPLE results and are 0 for
configuration results. ``below_threshold`` is 1 when the SNR estimate is less
than the state's threshold (unsigned compare). In the base revision
``updated`` is 1 for every SAMPLE, because the update is always written back,
and ``saturation`` is always 0. The two ECO revisions of the slice change
these flags as follows (Aldergrove-RLS specification, section 11).

========  ==============================================  ============================================
Revision  ``updated``                                     ``saturation``
========  ==============================================  ============================================
A         1                                               0
B         the inverse of ``below_threshold``              0
C         the inverse of ``below_threshold``              1 when the update saturated a reciprocal or
                                                          limited a value of the state, written back
                                                          or not
========  ==============================================  ============================================

A threshold of 0 never skips an update. In revisions B and C a skipped
update leaves U, D, W and their exponents as they were, so a configuration
read returns the same bits 79:56 before and after it. A written update
often leaves those bits unchanged as well, so only the next prediction
shows whether an update was written. The saturation count is the same in
every revision, and a read does not clear it or the flag.

5 Ordering
==========

Results of one state leave in the order of their requests. Results of
different states can leave in any order. The rules for requests that meet on
one state or resource are the following.

=============================================  =====================================================================
Case                                           Outcome
=============================================  =====================================================================
two SAMPLEs of one state back to back           the second uses the first's updated P and W and its history word
configuration of a state with an update         applied after that update, in request order
in flight
RESET_MATRIX of a state with an update in       applied after that update, so the update's prediction is normal
flight
SAMPLE after SET_LAMBDA of its state            uses the new lambda and reciprocal
results of several slices in one cycle          the return chain passes results arriving from the north first; the
                                                order between states is free
output FIFO full (pred_tready low)              requests stay in the ingest FIFO and ``srs_tready`` falls; nothing
                                                is lost
=============================================  =====================================================================

The prediction of a SAMPLE uses the weights as stored after the
sample's write-back. When the write-back is suppressed (update skip,
revisions B and C), the prediction uses the stored weights, which are the
weights before the sample, and the next SAMPLE of the state updates the
unchanged P and W.

6 Resets
========

Each domain has its own asynchronous active-low reset. Both clocks must run
while either reset is low.

=============  ===================================  ==================================================
Reset          Minimum low time                     Effect
=============  ===================================  ==================================================
core_rst_n     16 core_clk cycles and 2 srs_clk     clears the core side: history, dispatcher, slices,
               cycles                               return chain and output FIFO; the slices and the
                                                    history SRAMs are swept to their initial contents
srs_rst_n      16 srs_clk cycles                    clears the ingest's srs_clk side
=============  ===================================  ==================================================

Either reset empties the ingest FIFO by a four-phase handshake between the
two domains. While either side is in reset or in the handshake,
``srs_tready`` is 0. ``srs_tready`` comes from srs_clk flops only, so it
changes only at an srs_clk edge. After srs_rst_n falls it is 0 from the
second srs_clk edge. core_rst_n reaches the srs_clk side through a two-stage
synchronizer, so ``srs_tready`` is 0 from the third srs_clk edge after
core_rst_n falls, and a beat can still transfer at the first two edges (at
the third as well when the fall arrives within the synchronizer's setup time
of the first). Such a beat enters the FIFO, which the handshake empties, and
the srs_clk side discards the rest of its packet through tlast. Likewise
``pred_tvalid`` and ``pred_tlast`` are 0 from the third core_clk edge after
core_rst_n falls. The FIFO pointers are not reset. The handshake zeroes both
while the read side reads nothing, and the read side starts again only after
the zeroed write pointer has crossed, so no sample of a pointer jump is used.
After a core reset
``srs_tready`` stays 0 until the history SRAMs and every slice have finished
their sweep. ``srs_tready`` is 1 again at most 300 core_clk cycles plus 16
srs_clk cycles after a core reset ends, and at most 16 cycles of each clock
after an srs reset alone ends.

A reset alone has these effects on the other side.

=====================================  ==============================================================
Event                                  Behaviour
=====================================  ==============================================================
srs_rst_n alone                        the sender must share srs_rst_n and start again at a packet
                                       boundary; the core side drops a packet that it had only partly
                                       received, and counts it only if it was already malformed
                                       (section 3)
core_rst_n alone                       every request accepted but not yet answered is lost; when the
                                       handshake ends, the srs_clk side discards the remaining beats of
                                       a packet that it had partly accepted, through its tlast, without
                                       counting them, and then accepts new packets
core_rst_n during a result packet      the packet is cut after its header; the precoder's stream receiver
                                       shares core_rst_n and discards an unfinished packet
=====================================  ==============================================================

``pred_tvalid`` is 0 while the core side is in reset.

7 Slice ports
=============

The slice ``rls_slice`` holds 32 states. State s is served by slice s mod 4
as local state s div 4.

=============  =====  =====  ======================================================
Port           Dir    Width  Function
=============  =====  =====  ======================================================
core_clk       in     1      core clock
rst_n          in     1      synchronous reset, active low
disp_valid     in     1      dispatch word valid (one cycle per operation)
disp_data      in     416    dispatch word
disp_credit    out    1      one-cycle pulse for each input entry freed
res_valid      out    1      result word valid (one cycle per result)
res_data       out    163    result word
res_credit     in     1      one-cycle pulse for each return buffer entry freed
scan_en        in     1      scan shift enable
test_mode      in     1      test mode
scan_in        in     4      scan chain inputs
scan_out       out    4      scan chain outputs
=============  =====  =====  ======================================================

The slice has three input entries. It starts with none advertised: after
rst_n rises it sweeps its 32 states to their initial contents and then sends
three ``disp_credit`` pulses. The dispatcher sends an operation only against
a credit. The slice sends a result only against a result credit. It starts
with two result credits after reset, the size of the return stage's buffer.

The dispatch word is the following.

=========  ============  =============================================================
Bits       Field         Meaning
=========  ============  =============================================================
127:0      data0         SAMPLE: s(t); configuration: value in [15:0] (SET_*, else 0),
                         ingest drop count in [31:16], bits 127:32 are 0
255:128    data1         SAMPLE: s(t-1), else 0
383:256    data2         SAMPLE: s(t-2), else 0
386:384    kind          request type, 0 to 4
393:387    state         global state number (the slice uses bits 6:2)
399:394    tag           request tag
415:400    snr           SAMPLE: SNR estimate, else 0
=========  ============  =============================================================

The result word is the following.

=========  ================  =========================================================
Bits       Field             Meaning
=========  ================  =========================================================
127:0      data              prediction y, or configuration data (section 4)
130:128    kind              request type
137:131    state             global state number
143:138    tag               request tag
159:144    snr               SAMPLE: SNR estimate, else 0
160        below_threshold   as in the result header
161        updated           as in the result header
162        saturation        as in the result header (revision C), else 0
=========  ================  =========================================================

The drop count field of a configuration result is data0[31:16] of its
dispatch word.
