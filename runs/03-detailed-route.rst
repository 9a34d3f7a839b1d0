Detailed route of grt-3
=======================

Detailed routing (``flow/route.tcl``, step ``detail``, since split into ``flow/detail_route.tcl``) started on the grt-3
database with 8 threads and at most 64 rounds. The same make call then runs
fill, the final database and DEF, extraction and the final timing report
(``flow/finish.tcl``), the GDS stream and the hand-off views.

Progress of the first round, from the make log::

    Completing 30% with 22306 violations.
    elapsed time = 00:10:44, memory = 23334.32 (MB).
    Completing 60% with 42612 violations.
    elapsed time = 00:29:40, memory = 26954.98 (MB).

Pin access took 4 minutes 47 seconds (38 minutes of CPU). The first round
runs at about 2% a minute, so it alone takes close to 50 minutes, and the
router peaks at 27 GB. The count of 42,612 markers at 60% of the first round
is usual for this router before its repair rounds, but it is high for
100,000 cells, and the later rounds decide whether the run converges.

Not checked
-----------

The run had not finished its first round when this record was written. Its
marker count, the routed timing, the fill, the supply check, the GDS and the
views are therefore not known, and this record carries no row in the run
table yet. The result is in ``build/campion_mwpm/9_drt.log`` and
``reports/9_drc.rpt``, and the final timing per corner in ``10_final.log``.

The run did not finish within the session, so it counts only as a start. The
next detailed route starts from a global route whose setup is within a few
tens of picoseconds, after the RTL and flow changes that the r3 record names.
