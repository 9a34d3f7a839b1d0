Run r24: the release run of release 1.0.2
=========================================

Run ``r24`` is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r24`` in a
fresh clone of commit 116bf1c with an empty build folder and the locked
limits beside the clone, started at 00:42 and ended at 03:44 (3 h 02 min),
with the flow, the ECO, both designs' views, both sign-off runs under the
release bars, the project's checks, the model check and the generated
tables. The release bars compare the figures with ``runs/signoff.csv``,
which holds r21's record, unchanged by record run r23.

Result
------

::

   SIGNOFF PASS campion_mwpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS campion_mwpm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock and the record item (17 of 17 on each design) passed. Every
project check of the flow passed on both designs: four-state reset run,
reset fanout, floorplan, clock checks at SS and FF, SLVT share, scan shift
through 16 chains, the abstract check on both abstracts and its failing
case on the square abstract, and for the ECO the banned-cell, macro and pin
checks with their failing cases. The model check failed on two ports
(below), and its failing case failed on the one moved arc alone. ``make
signoff`` therefore ended with an error from the model check and from
nothing else.

One commit, one database
------------------------

The sha256 of r24's final databases and GDS are those of r22 and r23::

   5b7207544d128c9a227b502c80e9358d6a3aa6e2f4a55457722cf6af35e63c06  campion_mwpm/6_final.odb
   47d2f226b4219d9091241d57e879338be427bcb7304782c4eb6145ad0b4bb213  campion_mwpm/6_final.gds
   336eb600ceeabd681c5efe321dd5fa4e68f77e906ad9133f4ba7e374b6aeaef0  campion_mwpm_eco/6_final.odb
   d23705bf92511607d049986830947e930391a0d1b764b16517a0d706173d966b  campion_mwpm_eco/6_final.gds

``scripts/compare_builds.sh`` on the build folders of r23 and r24, both on
this machine::

   SAME campion_mwpm/6_final.odb 5b7207544d128c9a227b502c80e9358d6a3aa6e2f4a55457722cf6af35e63c06
   SAME campion_mwpm/6_final.gds 47d2f226b4219d9091241d57e879338be427bcb7304782c4eb6145ad0b4bb213
   SAME campion_mwpm_eco/6_final.odb 336eb600ceeabd681c5efe321dd5fa4e68f77e906ad9133f4ba7e374b6aeaef0
   SAME campion_mwpm_eco/6_final.gds d23705bf92511607d049986830947e930391a0d1b764b16517a0d706173d966b
   PASS builds identical

The three Liberty models of the frozen design, and its slews and latency
files at SS, are byte-identical to those that commit 848b1b9 wrote from
copies of r23's databases, on which the figures of the integration notes
were taken.

Figures
-------

Every figure of both sign-off reports equals r23's, except the time of the
RTL simulation. r24's figures therefore equal r22's: setup at SS +13.2 ps (frozen) and
+6.0 ps (ECO), hold at FF +6.7 ps and +8.5 ps, power on the workload
81.51 mW and 81.57 mW, static IR drop 1.25%.

Model check
-----------

The model check failed at every corner on both designs on ``scan_in[15]``
and ``scan_out[15]`` alone, with the findings listed in
``runs/20-record-r23.rst`` (section Model check) for commit 848b1b9 on
copies of r23's databases, figure for figure: frozen 2, 3 and 3 findings
at SS, TT and FF, ECO 3, 3 and 3. Every other port lies within the
tolerance. The cause is in the integration notes, section Timing models.

Worst paths
-----------

Every row of the worst-path tables of ``make worst-paths`` from r24's
sign-off reports equals r22's
(``runs/19-release-r22.rst``, section Worst paths).
