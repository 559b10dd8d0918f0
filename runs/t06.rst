.. ===========================================================================
.. t06.rst : top with buffers at the slices' west pins and a west channel
..           closed to wires along the strip
.. ===========================================================================

====================================================================
Run t06: buffers at the slices' west pins, west channel obstructed
====================================================================

1 Changes
=========

The top was built from its floorplan on the final views of run s09, 8
threads, with the flow of commits 0e11421 and 111f3cd. Each change answers
a cause read in run t05:

- Each signal pin on a slice's west edge (reset, scan enable, test mode
  and the chains' ends) meets a BUFx4 of its own in the west channel beside
  it (44 buffers, ``west_pin_buffers``), so that the wire to the pin is a
  short M4 hop in the channel. In run t05 the wires that reached these pins
  from the bands came down M7 over the slice's edge and dropped onto the
  pins through the slice's M5 and M6 obstruction (10 shorts at 5 pins).
  The V4 and V5 obstructions over the pins, which had not kept the vias
  off them, are gone.
- M3 and M5 are obstructed in the west channel beside each slice, except
  within 1 um of a cell or port there and off the supply straps on M5 and
  their via stacks (``block_west_channel``: 498.2 um of the 674 um of
  slice spans, 44 pieces, made again after the routed repair's
  placement). In run t05 seven wires that cross a slice near its west edge
  ran about 177 um down the channel on M3 and ended over the slew limit.
- M7 is obstructed along each slice's west pins, from the channel's
  supply straps to 0.6 um over the slice (``block_west_pin_columns``, since
  made to run the slices' whole length as ``block_west_edge_m7``).
- The routed repair's hold margin rose from 15 to 21 ps, by the 5.2 ps
  that flat timing read worse than the top on the slice views in run t05.

A first attempt, without the M7 obstruction, left 43 violations at 8 pins
after the route stage: the repeaters of the pins' nets stood at the
slice's edge, their wires came down M7 just inside it, and the router
dropped them into the slice through its M5 and M6 and ran them along the
pins' own M4 tracks to the new buffers. The gcell column at the edge (0.57
um) lies mostly over the slice, yet the global router gave it M4 to M6. It
was stopped in its routed repair, and the M7 obstruction was added.

The second attempt in the working checkout reached its routed repair and
was then ended by the kernel for memory (its processes carried the higher
OOM score), while the release run (run v02) built the slice's revisions
beside it. The layout of this run is the release run's top: the same
committed flow at the same thread count, built in the release checkout at
commit 111f3cd. Its route stage gave the same detailed-routing figures as
the second attempt (7,532 violations after the first pass, 6 at the end).

2 Result
========

==================================  ==============  =============  ==========  =====
Stage                               Setup WNS (ps)  Hold WNS (ps)  Slew pins   DRC
==================================  ==============  =============  ==========  =====
clock tree (estimate)               +20             +9             --          --
route, extracted                    -22.6 (1)       -6.9 (3)       48          6
routed repair, extracted            +9.4            +10.4          32          6
final, extracted                    -7              +10            32          --
==================================  ==============  =============  ==========  =====

CUGR left an overflow of 275 at the route stage. The routed repair routed
every signal net again on FastRoute's guides (CUGR stopped with GRT-0076;
no overflow). The final top has 31,776 cells and 4,228.9 um2 of cell area,
0 cells over the slices and 0 outside their zones.

Routing: the 20 violations of run t05 at the slices' west pins are gone.
The 6 left stand at one place, (4.0, 754.6) um at slice_0's west edge,
3 um south of its lowest west pin: one wire across slice_0
(zone_repeater_1789_net, from x = 74 um) was routed down the west channel
and came up to M7 at the slice's edge through the M5 and M6 strip, just
south of the M7 obstruction.

Slew: 32 pins over 0.32 ns in the flow's final report, and the same 32 at
sign-off.

- 31 are loads of one tie net: synthesis maps each constant to one tie
  cell, and one TIELO drives 170 pins across return_0's zone (0.341 ns at
  FF at the farthest, in sign-off). The repair leaves tie nets alone.
- One is a wire across slice_1 (zone_repeater_1767 to zone_repeater_1768,
  0.332 ns at SS): 179 um on M7 with M6 jogs at the channel. The repair does not
  resize the driver of a dont_touch wire.
- The wires that ran down the west channel on M3 in run t05 now run on M7
  there, west of the straps. Two wires to slice_3's scan inputs still run
  about 200 um on M3 in the one column the obstruction leaves open, between
  the two M5 straps' via stacks (x = 0.73 to 1.14 um), within the slew
  limit.

Clock arrivals at the slow corner on the extracted layout (clock groups of
the routed repair stage):

==============================  =========  ========  ========  ========  ========
Group                           Registers  Least     Mean      Greatest  Slew
                                           (ps)      (ps)      (ps)      (ps)
==============================  =========  ========  ========  ========  ========
north cap (core_clk)            1,086      631.1     637.9     644.3     23.6
channel 0 (return_0)            497        615.0     619.5     623.3     29.7
channel 1 (return_1)            497        627.0     635.5     657.0     28.4
channel 2 (return_2)            497        606.4     610.5     615.5     27.9
channel 3 (return_3)            497        620.3     623.3     627.1     26.8
south cap                       348        631.9     645.0     656.0     20.2
prediction port registers       132        598.9     601.9     605.4     22.4
all core_clk registers          3,554      598.9     628.5     657.0     29.7
north cap (srs_clk)             1,193      222.8     243.3     254.2     24.6
==============================  =========  ========  ========  ========  ========

The core_clk registers spread over 58.1 ps (32.7 ps in run t05), against
the 50 ps aimed at. The second extraction of the routed repair still found
4 clock delays due, which its one round does not place: the trunk beside
the slices now runs on M7, since M5 is obstructed there, and the clock
tree stage estimates every clock wire on M5. The prediction port registers
are 26.6 ps ahead of the mean. The layout picture is runs/t06_final.png.

3 Sign-off
==========

The top's sign-off run within the release run (signoff run
signoff/rls_top.toml --release -j 4, signoff 1.6d, about 75 minutes, most
of it drc on 261 windows) passed size, design, structure, equiv,
crossings, placement, grid, parasitics, corners, slack, bench, macros,
power, coverage, exceptions, clocks, constrained, sdc, lvs, ir, rtl,
gatesim, mutants, drc, levels and goals: 26 checks. Setup +15.3 ps, hold
+10.4 ps, 214.45 mW at TT with the slices. Its verdict:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst zone_repeater_1768/A 0.3323 ns (at most 0.32)
                      fail slew/func/FF: 31 pins over; worst return_0/_2179_/A2 0.3405 ns (at most 0.32)
                      (and the same in shift)
   FAIL  routing      5 of 11 items passed: 6 violations of zone_repeater_1789_net at (4.0, 754.6) um
                      (Short M5, M6 with the flow's own obstruction; Metal_Spacing M4, M5, M6 and an
                      end-of-line spacing on M4 with slice_0)
   FAIL  record       fail cell_area_um2: 4228.9, recorded as 4121.8 (within 82.4)
   SIGNOFF FAIL rls_top (not signed off): 26 passed; failed: routing, electrical, record;
                not applicable: lock, frozen, antenna, rebuilt, faults

With --release a pending row does not hold an item open, so electrical and
routing fail rather than stand open; their rows in signoff/pending carry
this run's figures. The lock check was not applicable in the release
checkout (run v02). Record failed since runs/signoff.csv held run t05's
figures: a run of the checks that give the figures, with --record, wrote
run t06's (section 3.2).

3.1 Own checks
--------------

The release run's own checks on runs s09 and t06 (make own-checks, within
make signoff):

=========================  ===================================================================
Check                      Result (runs s09 and t06)
=========================  ===================================================================
``check-flat-timing``      fails: setup at slow -5.7 ps on 2 of 85,234 endpoints in func,
                           pred_tready to result_output/pred_tdata[17] and [7], through three
                           hold buffers that the 21 ps hold margin put on the input; hold
                           passes at fast (+7.4 ps, -0.5 ps in run t05) and at slow (+14.3 ps);
                           setup at fast and both shift corners pass
``check-boundary-skew``    passes: worst -43.5 ps (result, fast), +34.6 ps (result credit,
                           fast), against 50 ps
``check-channels``         passes: 6.0000:1, channels of 9.936 um, west channel 4.032 um
``check-ir-levels``        passes: VDD 0.661% in all (slice 0.579%, top 0.082% at slice_3's
                           pins), VSS 0.696%; the top alone 0.337% and 0.338% (limit 0.8%)
clock slew                 passes: no clock-path slew limit in the SDC files
history forwarding proof   passes (prove and cover)
scan shift                 passes on all 8 chains
=========================  ===================================================================

3.2 Figures recorded
--------------------

A run of the checks that give the figures, with --record, was made for
each top on this layout, in a second clone of commit 111f3cd that reads
the release run's build folder (signoff run signoff/rls_top.toml and
signoff/rls_top_c.toml --only
size,bench,placement,routing,power,slack,exceptions,constrained,record
--record -j 4, each with its own output folder). Each wrote 14 figures to
runs/signoff.csv: cell area 4,228.89 um2, setup +15.3 ps, hold +10.4 ps,
214.449 mW (214.54 mW on revision C's views) and 530,436 um of wire. Both ended SIGNOFF PARTIAL,
open on routing as above; slack, power, placement and bench passed again.

3.3 Flat timing with the top's port references
----------------------------------------------

The flat check reads the top's SDC, whose port budgets count from the mean
clock arrival at the registers. The top's sign-off reads each slice as a
macro and leaves its registers out of that mean; the flat session counted
them, and so timed every top port against a register 154 ps later at slow
(654.1 ps against about 500 ps). The -5.7 ps above came from that reference.
The flat session now cuts the mean to the registers outside the slices, as
the top's sign-off does, and names the reference pins that it used. Run
again on this layout (the release run's final netlists and SPEFs,
checks/flat_timing.py --judge all, 2 sessions of 2 threads):

=========================  ===================================================================
Item                       Result
=========================  ===================================================================
setup, func, slow          +3.9 ps, 0 of 85,234 endpoints failing (inside the slices' lanes,
                           the slice's own +3.9 ps)
hold, func, fast           +5.1 ps, scan_in[6] into slice_2/memory_port/read_word[84]; the
                           earlier reference took 2.3 ps of hold from the inputs
setup and hold, shift      pass at both corners (hold +14.3 ps at slow)
references, func           core_clk from return_1/south_data[135] at slow and
                           return_3/buffer[1][56] at fast (sign-off chose
                           return_1/south_data[138] at slow)
boundary skew              passes as before (worst -43.5 ps, result path, fast)
verdict                    FLAT TIMING AND SKEW PASS
=========================  ===================================================================

A flat session given an SDC that does not source the port budgets' helper
now stops (make bad-flat-helper: ``FAIL  session/nohelper/slow``, sta exit
code 1).

4 Next run
==========

Commit 9293272 puts a fix for each miss above into the flow, not yet run:
a tie cell for each tie load (``repair_tie_fanout`` at placement), BUFx12f
repeaters for the wires across the slices, M7 obstructed along the slices'
whole west edges, and two rounds of routed repair.
