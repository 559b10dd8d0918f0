.. ===========================================================================
.. freeze.rst : RTL freeze of the base revision
.. ===========================================================================

=====================================
RTL freeze of the base revision
=====================================

1 Frozen files
==============

The RTL of both levels and the two SRAM models are frozen as of the commit
that adds this record. The manifest ``runs/rtl_freeze.sha256`` holds the
sha256 of the 29 files, and ``make ci-freeze`` compares the tree with it in
the test command. The check was seen to fail on a copy of the tree with one
line added to ``rtl/rls_sequencer.sv`` (``make ci-freeze-bad``, also in the test
command).

A later change to a frozen file needs a reason from a report, a review or a
failing test, written in a run record, and a new manifest from ``make
rtl-manifest``. The ECO revisions leave these files as they are and apply
their changes as patches to a copy.

2 Measured outline
==================

The slice outline was derived from the synthesis count and set by run s02.
Runs s04 to s06 then measured the routed utilization that it gives. The
figures below are from run s06 (flow's floorplan check on the final
database).

==================================  ==================  =====================
Figure                              Value               Run
==================================  ==================  =====================
slice outline                       140.0 x 175.0 um    s02 to s06
slice die area                      24,500 um2          s06 sign-off
slice core less SRAM footprints     19,600 um2          s06
standard cells in the slice core    8,989 um2           s06
slice utilization, routed           45.9% (target 46)   s06
top die (strip, 6:1)                144.0 x 864.0 um    t01
top die area                        124,416 um2         t01
==================================  ==================  =====================

The 46% target is met within its tolerance of 2 points, so the outline is
kept. After the routed-repair stage (run s07) the routed utilization is
46.2%, with 9,059 um2 of standard cells. The top strip is built around four slices of this outline with 8 um
channels and the 4 um west channel.

3 Changes after the freeze
==========================

The manifest was written again for a change to four files of the top
(``rls_ingest.sv``, ``rls_ingest_fifo.sv``, ``rls_output.sv`` and
``rls_top.sv``). Its reason is two failing tests. The reset-path check
(``make ci-reset-paths``) found 15 places where an asynchronously asserted
reset reached, through logic, the clock-gate enables and pointers of the
ingest FIFO, the ingest's discard flag, ``srs_tready``, ``pred_tvalid`` and
``pred_tlast``. The top testbench's core reset 300 ps before a data beat
(``+test=reset_core``) lost a packet that the sender had sent whole after
``srs_tready`` returned, in 30 of 30 seeds. Both pass on the changed RTL.
The slice's files are unchanged, so the slice's layout stands and only the
top is laid out again.

The manifest was written again for the slice's change to the factored
update. Its reason is the model tests and the top testbench's tracking runs
of lambda 16384 and 27853, 31 dB SNR, 300 zero samples and a silent
coefficient, which failed on the update of 16-bit M with one scale per
state (Aldergrove-RLS design review, section 2, and
runs/model_factored_update.rst). They pass on the changed RTL and model.
The slice's sequencer, queue, package and top file changed, the lanes,
reciprocal, vector file and memory port were replaced by the update engine
and its units, and the ECO patches were rebased on the new sequencer. The
top's files are unchanged. No layout of the changed slice exists
(runs/engine_area.rst).

The manifest was written again for a change of the slice's size, which
misses the specification's ceiling and the sign-off size bar. The U' pass
moved into ph1 (``rls_factored_engine.sv`` and its generated control
table), every register entry of the update engine got a clock gate of its
own (the new ``rls_value_register.sv``), and the lanes, normalizers,
scaler, floating adder, reciprocal and the shared functions of
``rls_cfloat_pkg.sv`` were rewritten for fewer cells with the same results
bit for bit. The slice went from 155,285 to 123,689 synthesized cells
(runs/engine_area.rst). Every unit bench, both testbenches at every
revision and the coverage and mutant checks pass on the changed RTL.
