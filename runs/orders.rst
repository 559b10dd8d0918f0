.. ===========================================================================
.. orders.rst : refresh cycles of the top bench by request order
.. ===========================================================================

==========================
Refresh by request order
==========================

1 Runs
======

The top testbench was run on the RTL with the U' pass in the ph1 half of
the slice's frame (frame of 106 cycles; revision A, the project's
behavioural SRAM models) with
Verilator 5.046, core_clk at 1.0 ns, srs_clk at 1.25 ns and pred_tready
high, by the command below.

.. code-block:: sh

   make top-orders

The target builds the bench as the tracking runs do and runs
``+test=workload +order=ORDER +seed=N`` and ``+test=one_state
+order=ascending +seed=N``. The workload case holds 6 rounds of all 128
states. The bench sends round r as the r-th SAMPLE of every state, with the
states of the round in ascending order, in a new random permutation drawn
from the seed, or grouped by slice (the 32 states of slice 0, then slices 1,
2 and 3). Every state keeps its own sequence, so all 768 results were
matched bit for bit against the model. The case ``top_one_state`` sends 24
SAMPLEs of state 0 back to back, and each of its rounds is one operation.
The seed also sets the phase of srs_clk against core_clk.

Each run prints the cycles from the cycle in which the last beat of the
first request is taken to the last prediction of round 0, which enters an
idle block after reset, and the cycles between the last predictions of
consecutive rounds. The steady rounds are rounds 2 to 5, as for the
refresh figure. All 88 runs ended with BENCH PASS. The summary lines were:

.. code-block:: text

   workload ascending, 40 seeds: round 0 3568 to 3570, steady rounds 3424 to 3424
   workload random, 40 seeds: round 0 4779 to 6199, steady rounds 4378 to 5894
   workload slice, 4 seeds: round 0 13242 to 13242, steady rounds 12912 to 12912
   one_state ascending, 4 seeds: round 0 244 to 244, steady rounds 214 to 214
   ORDER RUNS DONE

2 Figures
=========

The figures of each order are given below in core cycles.

=========  ===========  ==========  ================  ===============================
Order      Seeds        Round 0     Steady rounds     Rounds 1 to 5
=========  ===========  ==========  ================  ===============================
ascending  1 to 40      3,568 (29)  3,424             3,424 each
                        3,569 (9)
                        3,570 (2)
random     1 to 8       --          4,898 to 5,694
random     1 to 40      4,779 to    4,378 to 5,894    round 1 4,641 to 5,793
                        6,199       (mean 5,161)
by slice   1 to 4       13,242      12,912            12,912 each
one state  1 to 4       244         214               214 each (rounds 1 to 23)
=========  ===========  ==========  ================  ===============================

Every figure follows from the slice's frame of 106 cycles and its start
cycle: a steady round in ascending order is 32 x 107 cycles, operations of one state alone take two
frames each, and a round grouped by slice keeps one slice busy at a time.
The specification, section 10, gives these figures.

3 Not measured
==============

Of the orders in which every four consecutive SAMPLEs go to four different
slices, only the ascending order was run. Every run was on the RTL, in
revision A, with pred_tready high and no stalls, and no netlist was
simulated.
