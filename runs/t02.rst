.. ===========================================================================
.. t02.rst : top to GDS on the routed slice's views
.. ===========================================================================

=============================================
Run t02: top to GDS on the routed slice (s07)
=============================================

1 Setup
=======

The top was built by make TOP_SLICE_STAGE=final top-final on the abstract,
the slow, fast and typical views and the GDS of run s07, each view written
in a session of its own with no driving cell. The strip is 144.102 x
864.612 um, one site and one track wider than in t01, so that the west
channel and the channels between the slices stay whole after grid
rounding. The run used 8 threads.

The top's 4,737 plain flops were swapped for scan flops and stitched into
chains 4 to 6 (1,184, 1,183 and 1,183 core_clk flops) and 7 (1,187 srs_clk
flops). The 8 flops of the four reset synchronizers have an asynchronous
reset, which no ASAP7 scan flop has, and stay out of the chains. The tree
builder's tree was then balanced by delaying early subtrees, with each slice
counted at its pin arrival plus the mean insertion delay of its view. CUGR
routed the top, since FastRoute put the buses that cross a slice on M3 and
M5 inside its obstruction (444,796 overflow in a trial). CUGR has no
incremental mode, so the top had no repair after global routing.

2 Result
========

The figures after each stage are listed below (slow corner for setup, the
worse of both corners for hold; flow's estimates up to global routing, then
extracted).

=====================  ==========  ==========  ==========  ============  ==========
Figure                 place       clock tree  global      final         sign-off
                                               route       (extracted)
=====================  ==========  ==========  ==========  ============  ==========
cells                  26,097      32,150      32,150      32,150        --
setup WNS (ns)         +0.029      +0.007      -0.156      -0.072        -0.072
hold WNS (ns)          -0.049      +0.006      -0.026      -0.105        -0.105
overflow               --          --          162         --            --
router violations      --          --          --          2             2 shorts
=====================  ==========  ==========  ==========  ============  ==========

The clock tree stage added 4,706 hold buffers. The sign-off run of both
modes (make -j 3 signoff) gave the verdicts below. Power at TT on the top
bench's workload is 216.1 mW, each slice counted with its own run's 46.0 mW.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   6 of 13 items passed
   PASS  placement    4 of 4 items passed
   FAIL  slack        35 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       12 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       11 of 11 items passed
   FAIL  routing      5 of 6 items passed
   FAIL  ir           0 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   ERROR record       0 of 1 items passed
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL rls_top (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

The levels check is open because the slice's run is open. The record check
had no row for the top in runs/signoff.csv. A run with --record of the checks
that give figures (bench, size, placement, routing, power, slack and the
constraint checks) on the same database then wrote the top's 14 figures. A
last run of slack, clocks, electrical, routing, ir and record, with the
misses listed in signoff/pending, showed each of the five as open and the
record check passing (SIGNOFF PARTIAL). The failing items read as below
(excerpts of the report).

.. code-block:: text

   fail slew/func/SS: 251 pins over; worst return_0/_2205_/A2 4.918 ns (at most 0.32)
   fail port_buffers: 12 ports meet logic with no buffer or pad between: pred_tlast,
        pred_tvalid, scan_in[0], scan_in[1], scan_in[2] and 7 more
   fail setup/func/SS: -0.072461 ns (at least 0), return_0/_3647_/QN to
        return_0/south_data[153]$_DFF_P_/D; 3 of 11877 endpoints miss
   fail hold/func/FF: -0.10507 ns (at least 0), return_2/south_valid$_SDFF_PN0_/QN to
        return_2/buffer[0][161]$_DFFE_PP_/SI; 516 of 11865 endpoints miss
   fail port_skew/func/SS/core_clk: 0.062145 ns (at most 0.05); 87 of 142 port registers over
   fail slew/func/TT: 79.528 ps (at most 60), return_0/buffer[0][41]$_DFFE_PP_/CLK; 2 of 4745 pins over
   fail rules/Short/M6: 2 in routing/violations.txt: _07_ and inst:slice_1 at 4.053 530.896 um, ...
   fail drop/VDD: 1.0733 % (at most 0.8), 7.51 mV at slice_3 (74.016, 159.789)
   fail drop/VSS: 52.915 % (at most 0.8), 370 mV at place10612 (141.804, 799.2)

3 Diagnosis
===========

Hold was met at the clock tree stage (+6 ps on placement estimates) and
misses by 105 ps once routed and extracted. The worst path, a scan hop in
return_2, has its launch clock at 398 ps and its capture clock at 589 ps at
FF, so the miss is clock skew between neighbouring registers of one return
stage. The flow's own skew report gives 481 ps of setup skew on core_clk.
Which branches of the tree make that skew is not traced yet. A clock trunk
down the west channel with one tap a channel is the planned change.

The slew misses (up to 4.9 ns) and the two shorts have one cause. Global
placement left 1,638 cells over the slices, and the move to the nearest
channel split return_0 between the channel under slice_0 (y = 616 to 620 um)
and the one under slice_1 (y = 438 um). Its net _07_ then runs 180 um along
slice_1's west edge, with no buffer, and touches the slice's obstruction on
M6 twice. The return stages need a region each in their own channel, and
the top a routed-repair stage with CUGR global routing again after the
repair, since no repair ran after routing. The prediction outputs and the
four slice scan inputs reach logic without a port buffer.

The VSS drop of 52.9% is at one BUFx3 (place10612, a repeater of
disp_data[415]) at (141.6, 799.2) um, in the 7.9 um gap between slice_0's
north edge and the north cap, next to the east die edge. Its rail there
reaches no VSS strap. This was read from the IR report and the database;
the grid in that gap is not yet traced.

.. image:: t02_final.png
   :width: 160
