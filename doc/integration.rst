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

2 Resets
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

3 Neighbour rules
=================

The block relies on two rules at its neighbours, because a reset of one side
can cut a packet.

* The SRS estimator's sender shares srs_rst_n. After that reset it starts
  again at a packet boundary.
* The precoder's stream receiver shares core_rst_n, and it discards a packet
  that is unfinished when the reset is asserted.

Both streams otherwise follow AXI4-Stream without exceptions.

4 Scan
======

The design is full scan. In shift mode scan_en and test_mode are 1, both
clock ports carry the scan clock, and every clock gate is open. In test mode
each reset port drives its domain's reset directly, so the tester controls
it. The top has eight chains, listed below.

=====  ================  ==========  ====================================================
Chain  Ports             Clock       Contents
=====  ================  ==========  ====================================================
0-3    scan_in[c],       core_clk    chain c of slice_0, slice_1, slice_2 and slice_3 in
       scan_out[c]                   series, from north to south
4-6    scan_in[c],       core_clk    the top's own core_clk flops
       scan_out[c]
7      scan_in[7],       srs_clk     the top's own srs_clk flops
       scan_out[7]
=====  ================  ==========  ====================================================

No chain mixes clocks or ends on the first stage of a synchronizer. The ASAP7
scan flop has an inverting output only, so the data inverts along a chain.
The chain lengths and the inversion at each scan_out are to be measured on
the stitched netlist.

5 Physical view
===============

The outline is 144.102 x 864.612 um (6:1), set by four slices of
140 x 175 um with 8 um channels and the 4 um west channel (RTL freeze
record). SRS pins are on the north edge, prediction pins on the south edge,
and clocks, resets and scan pins on the west edge, each interface in bit
order along its edge. The block uses M1 to M7, and its supply pins are its
M7 straps, so the SoC grid connects from M8 up. The static drop budget of 2%
a rail is shared by the slices' grids (1.2%) and the top's grid (0.8%),
measured from the block's M7 supply pins, so the drop of the SoC grid comes
on top of it.

6 Hand-off views
================

``make handoff`` collects the views below into ``build/handoff``, for the
base revision and for revision C, one folder a level, once the sign-off runs
have been made (``make signoff`` builds every level and revision first, and
runs it at the end). The top's own layout is the same in both revisions, and
revision C changes only the slice. A manifest of checksums covers every
file.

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

7 Revisions
===========

The slice has three revisions with the same pins, outline, clock tree and
power grid. The top's netlist and layout are the same for all of them.

========  ============================================================
Revision  Change (Aldergrove-RLS specification, section 11)
========  ============================================================
A         base, as frozen
B         A with ECO 1, update skip: a sample whose header SNR is below
          its state's threshold leaves M, sigma and W as they were and
          still returns its prediction from the stored weights
C         B with ECO 2, saturation flag: res_data[162], the prediction
          header's spare bit, is set in a result whose update saturated
          the reciprocal or the shared exponent
========  ============================================================

Revision C adds four registers to each slice. They join existing clock
leaves and scan chains, so the slice's chains hold four more registers in
all.

8 Status
========

The design is not signed off until the README says so. Until then each open
item stands in signoff/pending with its figure.
