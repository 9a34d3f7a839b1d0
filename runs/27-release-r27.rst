Run r27: the release run of release 1.0.3
==========================================

Run ``r27`` is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r27`` in a
fresh clone of commit 85b4693 with an empty build folder and the locked
limits beside the clone, started at 01:20. That commit builds release
1.0.3's databases (its flow is that of commit e11649d, which record run r26
built, and the later commits change documents, records and the comment on
the cells setting in the limits file). The release bars compare the
figures with ``runs/signoff.csv``, which holds r26's record. CI ran beside
the run's global and detailed routing, which slowed both.

The run was stopped before its end: at 06:45 the ECO design's sign-off
under the release bars was still running (the DRC deck among its
checks), and the model check,
the clock driver report, the SRAM power table, the worst-path table and the
half-window power run, which follow both sign-off runs, had not started.
The run was stopped there.

Result
------

::

   SIGNOFF PASS campion_mwpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock and the record item (21 of 21) passed on the frozen design. Its
project checks that had run by the stop passed: four-state reset run,
reset fanout, floorplan, clock checks at SS and FF, SLVT share (2.37%),
scan shift through 16 chains (1,392 shift cycles), and the abstract check,
with its failing case failing on the square abstract as it should. The
ECO design's sign-off had passed every group that had ended: lock, size, design, structure, bench, equiv, coverage, gatesim, mutants,
rtl, placement, grid, frozen, power and lvs.

One commit, one database
------------------------

The final databases and GDS of both designs carry r26's hashes
(``runs/25-record-r26.rst``), checked with ``sha256sum -c`` against those
four lines in r27's build folder, since r26's build folder was on the
replaced machine::

   campion_mwpm/6_final.odb: OK
   campion_mwpm/6_final.gds: OK
   campion_mwpm_eco/6_final.odb: OK
   campion_mwpm_eco/6_final.gds: OK

The last repair stage again added 7 buffers and resized one cell
(``LAST REPAIR CELLS ADDED 7, REMOVED 0, RESIZED 1``). Since the databases
are r26's byte for byte, the sign-off figures are r26's, and the release
bars passed on those databases in the check on r26's build
(``runs/25-record-r26.rst``, section Result).

Not done
--------

* The ECO design's sign-off of r27 under the release bars gave no
  verdict. Its groups that had ended by the stop all passed.
* The model check, its failing case and the generated tables did not run
  on r27's build. r26's model check ran on the same databases.
* The five worst paths per mode and design come from ``make worst-paths``,
  which did not run. r26's worst paths stand (``runs/25-record-r26.rst``,
  section Worst paths).
