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
routed repair              00:57        round 2: setup +51.8 ps, hold +11.1 ps, 1 slew pin over
                                        the limit, 0 DRC, 5 clock delays due
final stage                00:59        setup +35 ps, hold +11 ps, 32,519 cells, 4,480 um2
top-scan-final             01:25        SCAN SHIFT PASS
top-vt-check               01:25        VT SHARE PASS
=========================  ===========  ==========================================================

The first sign-off run of the top was started with ``--release --record``
and stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release sign-off run (``--release -j 6``) was started again at 02:04
UTC and ended at 02:54:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 420 s
           fail slew/func/SS: 1 pins over; worst zone_repeater_905/A 0.3226 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst zone_repeater_905/A 0.3226 ns (at most 0.32)
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 654, recorded as 704 (within 0.02)
           fail setup_slack_ns: 0.058004, recorded as 0.03651 (within 0.02)
   SIGNOFF FAIL rls_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Setup +58.0 ps at SS, hold +11.1 ps, 214.53 mW, 32,519 cells. The slew
miss is the one pin that the routed repair's last round counted, on a
repeater of a wire across the slices: the final stage's report read it
over the limit too (322.57 ps at the slow corner), not within a margin as
first written here. Its cause and mend are in runs/t13.rst. The record check fails because the RTL change moved the figures
that runs/signoff.csv holds from run t11 (the synchronizers' paths change
the excepted endpoints), and the file must be renewed by a run with
``--record`` of its own before a release run. The own checks that read
the top's sign-off run (flat timing, summed IR drop) were not run on this
sign-off run, and the sign-off run of the top on revision C had not ended
when this was written. The top of the ingest reset mends is therefore not
signed off.
