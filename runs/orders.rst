.. ===========================================================================
.. orders.rst : refresh cycles of the top bench by request order
.. ===========================================================================

==========================
Refresh by request order
==========================

1 Runs
======

The top testbench was run on the frozen RTL of commit 9fbc4c5 (revision A,
the project's behavioural SRAM models) with Verilator 5.046, core_clk at
1.0 ns, srs_clk at 1.25 ns and pred_tready high, by the command below.

.. code-block:: sh

   make top-orders BUILD=/var/cache/aldergrove/b_orders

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
refresh figure. The 88 runs took 90 s after a 20 s build and all ended with
BENCH PASS.

.. code-block:: text

   workload   ascending     6     3636    3488   3488  3488 3488 3488 3488 3488
   workload   random       34     5143    4458   5566  4999 5566 4458 5508 5125
   workload   random       32     4979    4767   6002  5273 4767 5330 6002 5232
   workload ascending, 40 seeds: round 0 3634 to 3636, steady rounds 3488 to 3488
   workload random, 40 seeds: round 0 4867 to 6311, steady rounds 4458 to 6002
   workload slice, 4 seeds: round 0 13488 to 13488, steady rounds 13152 to 13152
   one_state ascending, 4 seeds: round 0 248 to 248, steady rounds 218 to 218
   ORDER RUNS DONE

2 Figures
=========

The figures of each order are given below in core cycles, with the first
eight random seeds on their own rows.

=========  ===========  ==========  ================  ===============================
Order      Seeds        Round 0     Steady rounds     Rounds 1 to 5
=========  ===========  ==========  ================  ===============================
ascending  1 to 40      3,634 (29)  3,488             3,488 each
                        3,635 (9)
                        3,636 (2)
random     1            5,464       5,041 to 5,641    5,117 5,041 5,641 5,371 5,203
random     2            5,185       5,001 to 5,656    5,540 5,001 5,205 5,656 5,604
random     3            5,644       4,988 to 5,489    5,684 5,489 5,459 4,988 5,030
random     4            5,564       5,002 to 5,568    5,245 5,568 5,002 5,147 5,157
random     5            5,503       5,404 to 5,798    5,041 5,798 5,679 5,460 5,404
random     6            4,955       5,036 to 5,273    5,345 5,273 5,036 5,207 5,253
random     7            5,736       5,073 to 5,725    5,327 5,725 5,201 5,073 5,547
random     8            5,291       5,096 to 5,566    5,676 5,127 5,566 5,096 5,356
random     1 to 40      4,867 to    4,458 to 6,002    round 1 4,727 to 5,899
                        6,311       (mean 5,255)
by slice   1 to 4       13,488      13,152            13,152 each
one state  1 to 4       248         218               218 each (rounds 1 to 23)
=========  ===========  ==========  ================  ===============================

The figures of the specification, section 10, compare with the measurement
as follows.

=================================================  ==============  ================  =====
Statement                                          Stated          Measured          Holds
=================================================  ==============  ================  =====
round into an idle block, ascending order          at most 3,636   3,634 to 3,636    yes
steady round, ascending order                      at most 3,900   3,488             yes
new random order each round                        5,200 to 5,600  4,458 to 6,002    no
states grouped by slice                            13,152          13,152            yes
operations of one state alone                      218 each        218               yes
=================================================  ==============  ================  =====

The random order's range widens with the number of seeds. Seeds 1 to 8 alone
give 4,988 to 5,798, and seeds 1 to 40 give 4,458 to 6,002 with a mean of
5,255, so the specification now gives the range of the 40 seeds. Counted
from the cycle in which the header beat of the first request is taken, a
round into an idle block in ascending order takes one or two cycles more
(3,635 or 3,637 over seeds 1 to 100, with the bench of commit ea44c5f).

3 Not measured
==============

Of the orders in which every four consecutive SAMPLEs go to four different
slices, only the ascending order was run. The 120 cycles an update with
consecutive operations of different states were not measured here, because
that is the slice bench's figure. A round into an idle block was measured
in every order, but only the ascending order is held to 3,636 cycles
(random 4,867 to 6,311, grouped 13,488). Every run was on the RTL, in
revision A, with pred_tready high and no stalls, and no netlist was
simulated.
