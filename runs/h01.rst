.. ===========================================================================
.. h01.rst : hand-off views of the base and of revision C
.. ===========================================================================

=====================================================
Run h01: hand-off views of the base and of revision C
=====================================================

``make handoff`` was run on the build of runs s09, e04 and t04, after their
sign-off runs had written the parasitics (the top's views first with ``make
top-handoff``, and revision C's top GDS and views by the recipes of
``top-final-c`` and ``top-views-c``). It wrote 64 files, 2.1 GB, into
``build/handoff``: one folder for each level of each revision, each with the
same 16 files, and ``MANIFEST.sha256`` over all of them.

.. code-block:: text

   base/rls_slice        rls_slice.gds .def .lef .pins .v _physical.v
   base/rls_top          _slow.lib _fast.lib _typical.lib
   revision_c/rls_slice  _slow.spef _fast.spef _typical.spef
   revision_c/rls_top    rls_common.sdc NAME.sdc NAME.func.sdc NAME.shift.sdc
   handoff: 64 files in build/handoff

Revision C's top carries the base top's DEF and netlists, its own GDS with
revision C's slice merged in, its timing views made on revision C's slice
views, and the parasitics of its own sign-off run.

The views hand off a top that does not pass sign-off (runs/t04.rst), so
they serve integration trials only, not release.
