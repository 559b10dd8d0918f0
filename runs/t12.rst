.. ===========================================================================
.. t12.rst : top of the ingest reset mends on run s10's slice
.. ===========================================================================

=============================================================
Run t12: the top of the ingest reset mends on run s10's slice
=============================================================

1 Run
=====

The top's RTL with the ingest reset mends (runs/freeze.rst, section 3), on
the views of run s10's routed slice, in the same clone and build folder,
with ``make TOP_SLICE_STAGE=final top-final top-handoff`` from 22:15 UTC on
28 December, 8 threads. Its flow is that of run g02 (commit dca5d40).

2 Results
=========

=========================  ===========  ==========================================================
Stage                      Ended (UTC)  Result
=========================  ===========  ==========================================================
clock tree                 22:21
route stage                23:16        CUGR overflow 246, setup +33 ps, hold -5 ps before repair
routed repair              00:57        round 2: setup +51.8 ps, hold +11.1 ps, 1 slew pin within
                                        its 20% margin, 0 DRC, 5 clock delays due
final stage                00:59        setup +35 ps, hold +11 ps, 32,519 cells, 4,480 um2
top-scan-final             01:25        SCAN SHIFT PASS
top-vt-check               01:25        VT SHARE PASS
=========================  ===========  ==========================================================

The first sign-off run of the top was started with ``--release --record``
and stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks that read the top's sign-off run then failed for want of its
parasitics (flat timing: sta exit code 1 in every session). The release
sign-off run of the top (``--release -j 6``) was started again at 02:04 UTC
and had not ended when this was written, so the top of the ingest reset
mends is not signed off, and neither is the top on revision C.
