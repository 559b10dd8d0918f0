.. ===========================================================================
.. g02.rst : the top with its wires across the slices kept off the M7 straps
.. ===========================================================================

==========================================================================
Run g02: the top from global placement to sign-off on the strap clearance
==========================================================================

1 What was run
==============

The top of the flow of commit dca5d40, in a scratch clone of the working
checkout, 8 threads, from run v04's synthesized top netlist and v04's
routed slice views (``make BUILD=... TOP_SLICE_STAGE=final top-route``,
then ``top-final top-handoff``, then ``signoff run signoff/rls_top.toml
--release -j 4`` with the build's paths given by ``-D``). The clone held
commit 33bad63's flow without its one-site step in ``strap_shift``, which
is dca5d40's flow (``clear_crossing_pins``, ``strap_shift``,
``crossing_pins`` and ``crossing_detours`` the same text;
``strap_spans`` the same shapes in the same order, the obstructions of
``block_west_channel`` the same, by checksum).

The release run v05 (runs/v05.rst) rebuilt the slice from an empty
folder to the same databases as v04, byte for byte, from synthesis to
the final database and views, and its top wrote the same floorplan,
global placement, placement and clock tree databases as this run (by
sha256), so this run's top stands on the slice that v05 signed off.

Stages, UTC, on 28 December: global placement to clock tree 02:09 to
02:13; route stage 02:14 to 02:54; routed repair 02:54 to 04:46 (held
for 14 minutes from 03:05 while the release run's slice route needed the
memory); final and hand-off views to 04:58.

2 What changed against run v04
==============================

Two causes of the two slew pins of v04 (runs/v04.rst, section 4.2):

- zone_repeater_304_net, a two-pin wire across slice_2 with both pins at
  x = 122.0 to 122.3 um, under the M7 strap pair at 121.07 to 122.25 um.
  CUGR ran it 66 um west on M4 along the channel, down M7 at x = 51.7 um
  and 70 um back east: 326 um for a 177 um hop, 5.8 kOhm. The same kind
  of detour held for zone_repeater_416_net (pins under the pair at 77.87
  to 79.05 um, 260 um for 177). Of the 749 wires across the slices whose
  routes were no shorter than their pins' half perimeter on run g01's
  route database, 191 ran over it by more than 5 um, and 182 of those had
  a repeater or tap within 0.6 um of a pair.
- zone_repeater_1783, the launch repeater of slice_2's reset, stood at x =
  82 um beside its driver, and its only load was a west pin buffer at x =
  2.5 um: 80 um of M4 along the channel and 162 um of M7.

The route stage now moves each repeater and tap of a wire across the
slices whose pin stands within 0.4 um of an M7 strap pair to the nearer
side of that span, and legalizes (``clear_crossing_pins``); global
placement moves a launch repeater more than 10 um from the median x of
its wire's loads there, once the west pins have their buffers
(``align_launch_repeaters``).

3 Figures
=========

===============================  ==============  ==============
Stage, flow's figures            run v04         run g02
===============================  ==============  ==============
launch repeaters moved           (none)          7
moves off the straps             (none)          1,448
pins left under a strap          (not counted)   429
CUGR overflow                    244             222
crossing wires over 20 um        47 (1)          23
worst crossing detour            147.8 um (1)    44.3 um
route stage DRC                  7               0
===============================  ==============  ==============

(1) on run g01's route database, the route stage with the mend on v04's
clock tree database; v04's own reads the same for these two nets.

The pins left under a strap stand 6 to 26 nm inside their span after
legalization put their cell on a site.

Routed repair (flow's extraction at each round):

.. code-block:: text

   round 0: setup WNS 16.9 ps on 0 endpoints, hold WNS -5.3 ps on 28, 144 slew pins, 61 nets over 32 loads, 0 DRC, 6 clock delays due
   round 1: setup WNS 15.2 ps on 0 endpoints, hold WNS 6.4 ps on 0, 29 slew pins, 1 nets over 32 loads, 0 DRC, 2 clock delays due
   round 2: setup WNS 21.4 ps on 0 endpoints, hold WNS 17.5 ps on 0, 0 slew pins, 1 nets over 32 loads, 0 DRC, 1 clock delays due

The slew pins here are those over the repair's margin (20% under the
limit, 0.256 ns). v04's last round read 2 slew pins and 7 DRC.

Slew at SS on the final extraction, read with OpenSTA from the final
database and its SPEF (the probe of v04's two pins gave the sign-off's
figures to the last digit):

=======================  ==============  ==============
Pin                      run v04 (ns)    run g02 (ns)
=======================  ==============  ==============
pin_buffer_23/A          0.3356          0.1368
zone_tap_304/A           0.3206          0.1874
zone_tap_416/A           (under limit)   0.1726
worst pin of the top     0.3356          0.2850 (pin_buffer_44/A)
=======================  ==============  ==============

The wires across the slices with the largest R x C on the final SPEF:
zone_repeater_1761_net (144 ps), zone_repeater_1787_net (143 ps); v04's
were zone_repeater_304_net (222 ps) and zone_repeater_1783_net (186 ps).

4 Sign-off
==========

Run with ``--release -j 4``, beside the release run v05, at a lower OOM
priority.

First run (04:59 to 05:55 UTC), with the slice's sign-off report taken
from run v05's slice run:

.. code-block:: text

   SIGNOFF FAIL rls_top (not signed off): 28 passed; failed: levels, record;
   not applicable: frozen, antenna, rebuilt, faults

Both failures came from that pairing, not from the layout: the levels
check found no slice run that had judged the slice GDS that this top was
merged with (v04's GDS, which differs from v05's by its header), and so
the power check counted the slices at 0 mW, which the record check read as
30.7 mW against the 214.5 recorded. With v04's slice run, which judged
that GDS, ``--only levels,power,record`` (without ``--release``, which
allows no ``--only``) passed all three: levels 1 of 1, power 214.51 mW,
record 2 of 2 (SIGNOFF PARTIAL). The other 28 checks passed: routing (0
shorts), lvs, drc (0 violations from the deck's 258 rules on 261 of the
die's 1,305 windows, as the command samples them), electrical (13 of 13:
no slew or capacitance pin over its limit at any corner), slack (setup
+25.9 ps at SS, hold +17.5 ps at FF), grid, ir (0.339% at worst), lock,
mutants, gatesim, equiv and the rest. Prediction port skew 36.4 ps, clock
slew 23.4 ps at TT, 32,896 cells, 4,508.4 um2.

Second run (05:58 to 06:51 UTC), the same command with v04's slice run in
place, so that each slice GDS and its run match:

.. code-block:: text

   SIGNOFF PASS rls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +25.9 ps at SS, hold +17.5 ps at FF, 214.51 mW at TT
with the slices, static drop 0.339% (VSS), 0 DRC violations (on 261 of the
die's 1,305 windows, as the command samples them), prediction port skew
36.4 ps, clock slew 23.4 ps at TT, 32,896 cells, 4,508.4 um2; levels 1 of
1 and record 16 of 16 against runs/signoff.csv (run t11's figures). This
is a sign-off of the top in a scratch clone on v04's slice views, not a
release run.

Own checks on this layout (``make own-checks`` in the probe, 06:14 to
06:21 UTC): flat timing PASS (setup +8.1 ps at SS, hold +8.3 ps at FF over
85,232 endpoints), boundary skew PASS (46.9 ps at worst against 50,
slice_1's result words into return_1), channels PASS (9.936 um, 6.0:1),
the history unit's proof PASS. The summed IR check passed on the first
run's report, but that run counted no slice current in the top, so its
top share read 0.000%; on the second run's report (``make
check-ir-levels``, 06:52 UTC) it passes with 0.660% (VDD) and 0.698% (VSS)
summed, 0.082% of it the top's. The top's scan shift (``make
top-scan-check``): SCAN SHIFT PASS, 8 chains of 4,903 to 4,907 flops.

The top on revision C (``rls_top_c.toml``, revision C's slice views and
GDS of run v04, the same routed top): its final stage and three timing
views were built (05:00 to 05:08 UTC), and its sign-off run passed 18
checks (electrical, slack, power and coverage among them) before the
kernel's OOM killer ended it at 05:13:42 UTC. It ran at the highest OOM
score, beside the release run v05's top routed repair and revision B's ECO
stage, and was not run again this session.

5 What this run does not show
=============================

- CUGR's routes of the wires beside the west channel depend on the whole
  set of moves: with a further one-site step in the moves (the release
  run on commit 33bad63, run v05), CUGR ran zone_repeater_497_net, from a
  repeater beside the west channel north of slice_2 to a west pin buffer
  beside slice_3, 208 um over its 207 um half perimeter, across slice_2
  at x = 108 um and back along two channels on M4. In this run the same
  wire ran 9 um over. Commit dca5d40 took the step out, so that the flow
  is this run's: its moves on this clock tree database come to the same
  counts (1,448 moves, 429 pins left), read in a session of their own.
  The route stage after them was not run again, and nothing in the flow
  yet catches such a detour.
- A mend of detoured wires by FastRoute's guides was tried on v05's
  global route (commit 33bad63's moves, this run's clock tree database)
  and dropped: FastRoute ran zone_repeater_497_net up the west channel
  on M3 and M5 (about 5.7 kOhm, as much as v04's worst wire) and gave
  zone_repeater_1134_net a guide on M5 inside slice_2.
- The routed repair and final stage were run once; their repeatability
  is not tested.
