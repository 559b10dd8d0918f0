.. ===========================================================================
.. s06.rst : slice with dispatch minimum delay and port placement
.. ===========================================================================

=================================================================
Run s06: slice with a dispatch minimum delay and placed port flops
=================================================================

1 Change
========

Run s05 missed setup by 54 ps on 342 dispatch inputs, whose hold buffers
took the 250 ps capture window, and listed three smaller misses. Four
changes went into this run, each aimed at one of them:

- The dispatch inputs (disp_valid, disp_data) carry a minimum delay of 100 ps
  (10% of the period) in the slice's constraints and port budgets. The top
  holds it with its repeaters and its own hold buffers.
- The 417 dispatch port registers, with the gate ahead of the valid bit and
  the buffer on its port net, are moved under their pins after global
  placement. A first attempt of this run without that move missed setup by
  164 ps at the clock tree: port_valid had been placed 140 um south of its
  pin, next to its fanout.
- Each SRAM clock pin hangs on a buffer of its own, fed from the parent of
  the nearest register leaf, in place of the leaf itself. The leaf that
  carried weights/ram's pin in s05 had a slew of 76.6 ps at typical.
- Hold repair runs with a 10 ps margin (5 ps before), and design repair with
  a 10% slew margin.

The run went through make slice-final from the floorplan. The sign-off run
read its final database and GDS.

2 Result
========

The figures of both runs are compared below. Slack and slew are sign-off's,
on extracted parasitics.

===================================  ===========  ===========
Figure                               s05          s06
===================================  ===========  ===========
cells, routed                        67,604       67,769
utilization, routed                  45.8%        45.9%
hold buffers at the clock tree       --           8,109
setup WNS, func SS (ns)              -0.054       -0.0128
setup endpoints missing              342          2
hold WNS, FF (ns)                    -0.0014      -0.0072
hold endpoints missing               3            3
pins over the slew limit, FF         10           32
inputs without a port buffer         0            416
clock pin slew at TT (ps)            76.6         48.1
static IR drop, VSS                  0.46%        0.67%
power at TT (mW)                     46.4         45.7
router violations                    0            0
===================================  ===========  ===========

The sign-off run ended as below.

.. code-block:: text

   fail port_buffers: 416 ports meet logic with no buffer or pad between: disp_data[0], ...
   fail slew/func/FF: 32 pins over; worst queue/_5115_/A 0.357 ns (at most 0.32)
   fail setup/func/SS: -0.012774 ns (at least 0), gen_lane[0].lane_unit/operand_a_re[9]$_DFF_P_/QN
        to gen_lane[0].lane_unit/partial_rr_high[23]$_DFF_P_/D; 2 of 17701 endpoints miss
   fail hold/func/FF: -0.007195 ns (at least 0), rst_n to local_rst_n$_DFF_P_/D; 3 of 17701 endpoints miss
   SIGNOFF FAIL rls_slice (not signed off): 25 passed; failed: clocks, electrical; open: slack, record

The dispatch miss and the clock slew miss are gone (the clocks check failed
only on its stale pending row). Without hold buffers, the dispatch inputs
reach the port registers with no buffer between, which the electrical check
fails. The slew misses sit on one net in the input queue, a BUFx24 driving
124 loads, which is worst at the fast corner. The setup misses are two lane
product paths, and the hold misses are at the reset pin's register.

3 Next
======

A routed-repair stage (eco) between routing and the final database takes
the last misses on the routed database with extracted parasitics: input port
buffers where an input meets logic, design repair for the slew, then setup
and hold repair, with the nets of moved and new cells routed again. Its
result is run s07.

Of 8,109 hold buffers inserted at the clock tree, 4,446 end on scan inputs
and 2,488 more stand in chains of such buffers, so scan shift paths take
about 85% of them. Chains stitched in the order of the tree's leaves would
need far fewer. This is not done.
