.. ===========================================================================
.. v02.rst : release run from a clean checkout and an empty build folder
.. ===========================================================================

=====================================================================
Run v02: release run from a clean checkout and an empty build folder
=====================================================================

1 What was run
==============

A clean clone of the repository at commit 9506c91, with an empty build
folder, on this machine (15 cores, 47 GB, 16 GB of swap added during the
run), signoff 1.6d:

.. code-block:: text

   make -k -j 3 signoff SIGNOFF_ARGS="--release -j 4"

It started at 08:35:38 UTC and ended at 15:02:41 UTC (6 h 27 min of wall
clock, from /usr/bin/time). Its last line: ``signoff: FAIL in signoff-top
own-checks-final signoff-top-c``. make
signoff built the slice, its revisions B and C beside the top, the top and
its GDS on revision C, ran ``signoff run --release`` at every level and
revision, the scan shift simulations, the SLVT shares, the four-state run,
the project's own checks and the hand-off.

The checkout was moved on once, by a fast-forward to commit 111f3cd at
10:39:46 UTC, while the slice's last view was being written and before any
stage of the top had started (the top's synthesis began at 10:40:19). That
commit changed only the top's routing scripts and settings
(flow/rls_top/route.tcl, routing.tcl and setup.tcl): it adds the M7
obstruction that the first attempt of run t06 showed was needed. No stage
of the slice or its revisions reads those files, and no slice stamp
changed after the move. The top-level make was held (SIGSTOP) from about
10:24 to 10:39:46 so that it would not start the top on the older scripts.
Every result below is therefore that of commit 111f3cd built from an
empty folder, except that its slice stages ran under commit 9506c91's
identical slice scripts.

Three other things touched the run:

- Memory. Revision C's ECO stage was held (SIGSTOP) from 11:57:57 to
  12:33:11 while the top's routed repair ran, since both detailed routes
  at once with a slice's sign-off would have gone over the 47 GB. A 16 GB
  swap file was added at 11:02; 1.6 MB of it was in use at the end.
- The working checkout's own top build (run t06, second attempt) was ended
  by the kernel for memory at 10:59, not the release run's processes,
  which kept the default OOM score.
- The lock check is not applicable in this checkout: it stands outside the
  workspace that holds the locked limits. It passes in the working
  checkout and in CI (``make ci-lock``).

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS rls_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_slice_c: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rls_top (not signed off): 26 passed; failed: routing, electrical, record;
                not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL rls_top_c (not signed off): 27 passed; failed: routing, electrical, record;
                not applicable: lock, antenna, rebuilt, faults

=================  ==========  ==========  =========  ========  =========================
Level              Setup (ps)  Hold (ps)   Power mW   Cells     Ended (UTC), exit
=================  ==========  ==========  =========  ========  =========================
rls_slice          +3.9        +7.4        45.96      62,537    11:11:15, 0
rls_slice_b        +4.0        +9.3        45.97      62,810    12:23:43, 0
rls_slice_c        +0.8        +5.4        45.99      62,892    13:54:00, 0
rls_top            +15.3       +10.4       214.45     31,776    14:00:22, 1
rls_top_c          +15.3       +10.4       214.54     31,776    15:01:27, 1
=================  ==========  ==========  =========  ========  =========================

The slice and both revisions came out with the figures of runs s09, e03
and e04 to the last digit (setup, hold, power, cell area and wire length),
so their flows repeat at 8 threads from an empty folder. The top is run
t06 (runs/t06.rst): it fails the release bars on slew at 32 pins and on 6
routing violations at one place, and the record checks of both tops failed
on run t05's recorded figures, which a later run with --record replaced
by run t06's (runs/t06.rst, section 3.2). The top on revision C passed
frozen (21 of 21 items) against the base top's final DEF.

==========================  ===========  ==================================================
Step                        Ended (UTC)  Result
==========================  ===========  ==================================================
xcheck-final                08:35:40     X CHECK PASS
slice-scan-check            10:40:58     SCAN SHIFT PASS (4 chains)
slice-vt-check              10:41:04     VT SHARE PASS
slice-b-scan-check          12:25:05     SCAN SHIFT PASS
top-scan-final              13:04:17     SCAN SHIFT PASS (8 chains)
top-vt-check                13:04:32     VT SHARE PASS
slice-c-scan-check          13:37:55     SCAN SHIFT PASS
own-checks-final            14:06:36     fails on flat timing (setup -5.7 ps at slow on 2
                                         endpoints); boundary skew, channels, IR levels,
                                         clock slew and the forwarding proof pass
handoff-final               15:02:42     64 files with the checksum manifest, for the base
                                         and for revision C
==========================  ===========  ==================================================

3 Build stages
==============

=====================================  ===========
Stage written                          Time (UTC)
=====================================  ===========
slice synthesis                        08:37:17
slice route                            09:39:29
slice routed repair                    10:34:33
slice GDS                              10:37:32
slice views                            10:39:54
top synthesis                          10:40:19
top clock tree                         10:48:10
top route                              11:48:10
top routed repair                      12:45:34
top GDS                                12:51:42
top timing views                       12:53:21
revision B GDS and views               11:55:41
revision C GDS and views               13:30:57
top on revision C, GDS and views       13:36:28
=====================================  ===========
