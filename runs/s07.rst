.. ===========================================================================
.. s07.rst : slice after the routed-repair stage
.. ===========================================================================

============================================
Run s07: slice after the routed-repair stage
============================================

1 Change
========

Run s06 left 416 dispatch inputs without a port buffer, 32 slew pins, two
lane setup paths and three hold paths at the reset pin. The new eco stage
reads the routed database of s06, extracts it, and then inserts a BUFx4 at
every input that meets logic, runs design repair with a 10% slew margin,
and repairs setup and hold with 10 ps margins on the extracted parasitics.
The first attempt removed the wires of the touched nets only (3,791 nets).
Given new guides for every net, the detailed router routed all nets again on
top of the old wires and counted over a million violations in its first
pass, so that attempt was stopped. The stage now removes every signal wire
and routes the whole block again from the new guides, which took about
45 minutes on 8 threads and ended with no violation.

The floorplan, placement, clock tree and routing stages were those of s06,
so this run is s06's flow plus the eco stage (make slice-final).

2 Result
========

The eco stage added 416 port buffers, 384 hold buffers and resized 38
cells. The figures of s06 and s07 are compared below, from sign-off's
extracted timing.

===================================  ===========  ===========
Figure                               s06          s07
===================================  ===========  ===========
cells, routed                        67,769       68,569
utilization, routed                  45.9%        46.2%
setup WNS, func SS (ns)              -0.0128      +0.0047
hold WNS, every mode and corner      -0.0072      +0.0037
inputs without a port buffer         416          0
pins over the slew limit, FF         32           24
static IR drop, VDD / VSS            0.59/0.67%   0.62/0.71%
power at TT (mW)                     45.7         46.0
router violations                    0            0
===================================  ===========  ===========

The sign-off run (--record) ended as below. The slack, clocks and record
checks failed only on their pending rows, whose misses are gone, and the
rows were taken out afterwards.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/FF: 24 pins over; worst queue/_5089_/A 0.3331 ns (at most 0.32)
   FAIL  slack        36 of 39 items passed
         fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL rls_slice (not signed off): 25 passed; failed: slack, clocks, record;
         open: electrical

With those rows taken out, the slice's run in make -j 3 signoff on the same
database ended as below.

.. code-block:: text

   SIGNOFF OPEN rls_slice (not signed off): 28 passed; open: electrical; not applicable:
         frozen, antenna, rebuilt, levels, faults

The only miss left is the slew at the fast corner. All 24 pins are loads of
one net in the input queue, queue/net6741, on which a BUFx24 drives 124
loads. Neither Liberty nor the SDC sets a fanout limit, and design repair,
which judges the driver, did not split the net. A fanout limit in the
flow's own constraints (not the sign-off ones) at placement is the next
fix. It changes the slice, so the top, which runs on this slice's views,
must be built again after it.

.. image:: s07_final.png
   :width: 500
