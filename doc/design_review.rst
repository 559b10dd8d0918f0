.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

==============================
Aldergrove-RLS design review
==============================

The specification was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the slice boundary and the corners, the clock and power plans, and the
design's own hazards. Only faults that could be shown with a failing case were
kept. Rows 1 to 12 come from that review and rows 13 to 18 from a second
review of the revised specification. Every fix is in the specification, the
Aldergrove-RLS interface or the Aldergrove-RLS numerics document. Rows 19 to
26 come from a review of the factored update (section 2).

1 Findings
==========

Each finding is listed below with its failing case, its severity, the fix or
the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - srs_rst_n alone while the ingest FIFO holds beats. The write pointer
       jumps from Gray 0111 to 0000 on one edge, the core-side synchronizer
       captures a mix of the two, and stale beats (a configuration packet
       among them) are read and executed. In the mirror case, core_rst_n
       alone leaves srs_tready high for about three srs_clk cycles.
     - serious
     - Four-phase reset handshake. Both pointers are zeroed only after both
       sides have stopped, and srs_tready is low while either side is in
       reset or in the handshake.
     - tb/rls_top_tb.sv +test=reset_srs, +test=reset_core, +test=reset_both
   * - 2
     - Power-up with core_rst_n low. The clock-gate enables are write
       strobes that stay 0, so the synchronous reset never reaches the
       configuration bank, the queue's valid bits or the FIFO pointers. A
       random valid bit becomes an operation without an output credit, and a
       65th result overwrites the output FIFO.
     - serious
     - The reset forces the enable of every clock gate in front of a reset flop.
     - Four-state reset simulation (Icarus). Gate-level bench runs from
       random and all-ones starts. tb/rls_slice_tb.sv +case=random_start
   * - 3
     - Results of states 0 and 2 two cycles apart. Slices 0 and 2 run the
       same schedule, both results reach return stage 2 together, the
       registered ready comes a cycle late, and one result is lost with its
       output credit. After 64 such losses the dispatcher stops for good.
     - serious
     - Results from the north have fixed priority, each return stage buffers
       two results of its own slice, and the slice sends only against result
       credits.
     - tb/rls_top_tb.sv +test=even (a round of even states, configuration
       reads of 0 then 2, credit conservation at the output FIFO)
   * - 4
     - The ECO nets are missing. The saturation signals drive nothing in the
       base revision and synthesis removes them, and a skipped update would
       still scale P by 1/lambda through sigma.
     - serious
     - The saturation signals drive a per-slice counter that a configuration
       read returns. A write-back enable register per slot gates the P, W and
       sigma writes. One spare header bit is tied low.
     - Equivalence of each ECO to its RTL patch. tb/rls_slice_tb.sv on the
       ECO revisions with skipped updates and forced saturation.
       tb/rls_slice_tb.sv +case=saturation
   * - 5
     - srs_rst_n alone between a sample's header and its data beat. The
       held data beat is parsed as a header and can decode as a configuration
       packet for an arbitrary state.
     - serious
     - A fixed marker in every header. A beat without it is dropped through
       its tlast and counted. The sender restarts at a packet boundary.
     - tb/rls_top_tb.sv +test=reset_header, +test=drop
   * - 6
     - The cell ceilings of 52,000 and 24,000 let synthesis reach 78,000
       and 36,000 cells.
     - raised as serious
     - None. The ceiling guards against a mapping blow-up at twice the
       estimate, because synthesis settings alone move the count by half.
       The estimate is held by LANES and by the project's count against
       26,000 and 12,000.
     - Cell count of the first synthesis in runs/, with LANES set nearest the
       estimate
   * - 7
     - 46% utilization read three ways. Over the core with the macros it is
       65% for the planned outline, and an outline sized from the synthesis
       area ends at 49 to 56% after routing.
     - serious
     - Utilization is defined as standard cells over the core less the SRAM
       footprints, on the routed slice, and the outline is sized from the
       area after placement and repair.
     - floorplan check (utilization on the placed and routed slice)
   * - 8
     - Slices as wide as the strip put their west pins on the die edge,
       where the slice's M1 to M6 obstruction leaves no route to them.
     - serious
     - Strip 104 um wide, slices at x = 4 um, and a 4 um west channel for
       the clock, reset and scan trunks.
     - floorplan check (pin sides, channel widths). Routing of the top.
   * - 9
     - A strip of 100 x 620 um is 6.2:1.
     - minor
     - 104 x 624 um.
     - floorplan check (aspect ratio)
   * - 10
     - Folding 1/lambda into the scale needs a mantissa, which an exponent
       alone can't hold, and three more real products.
     - minor
     - A 16-bit mantissa and an exponent per state, with the three scalar
       products on the reciprocal unit's multiplier in the schedule.
     - model/tests/test_model.py (100,000 updates at lambda 0.98 against
       floating point)
   * - 11
     - Diagonal blocks computed entry by entry lose Hermitian symmetry by
       rounding. P01 and P10 differ by one LSB, and P00 gains an imaginary
       part.
     - minor
     - Three entries a diagonal block, the fourth written as the conjugate,
       and the diagonal's imaginary parts written as zero. An update is 212
       CMACs.
     - model/tests/test_model.py (P exactly Hermitian over 100,000 updates)
   * - 12
     - In shift, scan_en holds the clock gates' test enable at 1 and OpenSTA
       propagates no edge through the gates, so the flow leaves gated
       registers untimed and unrepaired.
     - minor
     - The flow's SDC leaves scan_en free. The shift mode's case analysis is
       only in the sign-off SDC.
     - Sign-off timing in the shift mode, both levels
   * - 13
     - A coefficient that is never excited lets its diagonal entry of P grow
       without bound, the other entries of M round to zero, and adaptation
       stops.
     - serious
     - Bounded forgetting (sigma limited by EXP_MAX, every diagonal entry of
       M by DIAG_FLOOR) is in the model and the RTL, but it does not restore
       adaptation. The item is open: 16-bit M cannot hold the spread
       (Aldergrove-RLS numerics, section 6).
     - model/tests/test_model.py (one coefficient held at zero), an expected
       failure: 23.5 dB excess against 3 dB
   * - 14
     - core_rst_n alone while a request packet is half received. After the
       handshake the srs_clk side takes the packet's second beat as a
       header.
     - serious
     - After the handshake, the srs_clk side discards the rest of an open
       packet through its tlast.
     - tb/rls_top_tb.sv +test=reset_core, +test=reset_both
   * - 15
     - The top's IR-drop check has no power figure for the slices, whose
       current flows through the top grid.
     - serious
     - The top's sign-off gives each slice the power of the slice's own
       sign-off run, which is the tool's default for a hardened block. The
       top grid is sized for it. The slice's own run gives 44.2 mW (run s04).
     - IR-drop check of the top's sign-off, not yet run
   * - 16
     - The specification did not say which weights predict a sample whose
       write-back is skipped.
     - minor
     - The stored weights. The y step reads W from the weight SRAM after the
       write-back step, without forwarding.
     - tb/rls_slice_tb.sv +case=basic, +case=same_state.
       model/tests/test_model.py
   * - 17
     - core_rst_n between the two beats of a result packet. The packet is
       cut after its header and the precoder loses packet alignment.
     - serious
     - The precoder's stream receiver shares core_rst_n and discards an
       unfinished packet (Aldergrove-RLS interface, section 6).
     - tb/rls_top_tb.sv +test=reset_core (reset between the two beats)
   * - 18
     - core_rst_n alone. srs_tready can't fall before the core side enters
       reset, so beats are accepted while the logic behind the port is in
       reset.
     - serious
     - srs_tready comes from srs_clk flops only, and core_rst_n reaches it
       through a two-stage synchronizer, so it is 0 from the third srs_clk
       edge. A beat taken at the first two edges enters the FIFO, which the
       handshake empties, and the rest of its packet is discarded through
       tlast.
     - tb/rls_top_tb.sv +test=reset_core, +test=reset_both

2 Factored update
=================

The factored update of the tracking study (runs/model_factored_update.rst,
``model/rls_factored.py`` at commit d85f023) was reviewed against the
requirements and the plan in the same way, before any schedule or RTL of
it existed. The review ran its own cases on the model at 4 seeds each, and
a list scheduler of the update's operations. The slice now implements the
factored update, and the findings are listed below with the fix in the
design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 19
     - Eight reciprocals an update on today's reciprocal unit, which is not
       pipelined and takes 14 cycles from start to result. They need 112
       cycles of every frame. The best schedule found fills the 120-cycle
       budget exactly, and only with two more scalar multipliers and a
       7-cycle lane dependency. The scalar chain needs 40 fmul, 8 serial
       fadd and 32 real products an update, against 3 products today.
     - serious
     - Fixed. The slice's update engine has a reciprocal unit that takes
       one operand a cycle (5 cycles), a scalar unit with its own
       multiplier and adder, and a floating adder for the partial gains.
       Its frame is 106 cycles and a start cycle.
     - runs/model_factored_schedule.rst, ``make ci-schedule``, the slice
       testbench's workload run (``FIGURE update_cycles 107``)
   * - 20
     - A quiet spell after 500 samples of signal. The alignment of the U
       update grows as x falls, and the sum needs 39 to 50 bits against the
       lane's 36. Wrapped at 36 bits, 4 of 4 seeds miss by 394 to 758 LSB
       rms with no saturation reported.
     - serious
     - Fixed. U' takes the accumulator's lsb three bits below that of its
       own storage exponent, the product is aligned by a right shift, and
       the addend and the product are each limited to 2^34. The reference
       model checks every lane sum against 36 bits.
     - runs/model_factored_update.rst, case c_spell300_n002, the model
       tests' extreme input, the engine testbench (``make ci-engine``)
   * - 21
     - Short windows at high SNR. Lambda 24576 with noise 0.004 misses on 2
       of 4 seeds (up to 43.2 LSB rms), lambda 19661 with noise 0.004 on 4
       of 4 (up to 169.4), lambda 16385 with noise 0.004 to 0.01 on 4 of 4
       (up to 285), and a SET_LAMBDA from 32113 to 16385 in mid-stream on 2
       of 4. The held 16-bit UD and Cholesky forms meet these cases, so the
       fixed headroom of the partial gains and the cap on D are the cause,
       as for near-silence.
     - serious
     - Fixed. The partial gains are complex floats summed by a floating
       adder, and D is held at 2^41 instead of 2^17, since floating-point
       D exceeds 2^17 in these cases.
     - runs/model_factored_update.rst, cases e_16385_n004 to
       e_switch_n010, the top testbench's tracking runs
   * - 22
     - The saturation flag of revision C. No source of it fires in any run,
       also in runs that depart by hundreds of LSB. The reciprocal can't
       saturate for lambda 16384 or above, the hold on D fires in normal
       operation, and a clip of W' is not counted.
     - moderate
     - Fixed. The flag's sources are a saturated reciprocal, a clipped
       part or term of U' or W', a storage exponent out of range, the W
       exponent at its ceiling and an entry of D at its floor. The hold of
       D at its ceiling is not a source. No run of the study's cases sets
       one, and extreme input does.
     - runs/model_factored_update.rst, section 5, the engine testbench
       (36 updates with sat_e), revision C's saturation flag runs
   * - 23
     - Revisions B and C. The study model has no write-back enable, so a
       skipped update has no bit-exact reference. y must then use the old
       W and its old exponent.
     - moderate
     - Fixed. With the write-back enable low, the state is kept and y is
       formed from the stored W and its exponent.
     - The engine testbench (96 SAMPLEs without write-back), the update
       skip runs of revisions B and C
   * - 24
     - Lambda 16385 with noise 0.004, seed 0, update 9. The output shift of
       U' is -1, which today's lane turns into saturation.
     - minor
     - Fixed. The accumulator's lsb is set from the new storage exponent,
       so every write-back pass rounds by exactly three bits.
     - runs/model_factored_update.rst, every case, the engine testbench
   * - 25
     - The f pass needs the largest stored entry of U before its first
       product. Reading it first costs about 10 cycles, which the frame of
       finding 19 does not have.
     - minor
     - Fixed. The configuration word keeps the bit lengths of the largest
       stored parts of U and W with es and the W exponent (8, 5, 5 and 5
       bits), in the 24 bits that sigma held, and every entry of U is read
       normalized on its own. The engine takes them in frame cycle 0, two
       cycles before the f pass needs them.
     - runs/model_factored_schedule.rst, the engine testbench
   * - 26
     - READ_CONFIG after a skipped update. The exponents that would replace
       sigma stay the same on about 98% of written-back updates, so equal
       readbacks before and after no longer show a skip.
     - minor
     - Fixed. The interface document defines those bits, and a skip is
       checked through the predictions that follow it, which the slice
       and top testbenches compare bit for bit. The slice testbench also
       checks that the fields do not move across skipped updates.
     - The update skip runs of revisions B and C

The review found no fault in the storage layout, which fits the two P SRAMs
with every word written whole, in the fields of the configuration bank, in
the width of the partial-gain sums (at most 31 bits), or in these cases: a
step change of the channel, Rayleigh fading, RESET_MATRIX in mid-stream,
SET_LAMBDA from 16385 to 32768, x equal to zero with d nonzero, and lambda 0.9 to
0.98 at low noise. It did not write a frame table, change any RTL, or
estimate timing and area; the area of the engine is in
runs/engine_area.rst.
