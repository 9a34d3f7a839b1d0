Run r21: the record run of release 1.0.1
========================================

Run ``r21`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 2d1ca1c with an empty build folder and the locked limits beside the
clone, started at 15:35 and ended at 18:20 (2 h 45 min). Commit 2d1ca1c
moves mirroring into a process of its own, after detailed placement and
after clock-tree repair, and streams the GDS without library dates and
with the L on the BOUNDARY layer. The run renewed ``runs/signoff.csv`` for
both designs.

Result
------

::

   SIGNOFF PASS campion_mwpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS campion_mwpm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock was compared and passed. Every project check of commit 2d1ca1c
passed on both designs (four-state reset run, reset fanout, floorplan,
clock checks at SS and FF, SLVT share, scan shift through 16 chains, and
for the ECO the banned-cell, macro and pin checks). ``make signoff`` ended
without an error.

Reproducibility
---------------

::

   [INFO DPL-0020] Mirrored 28370 instances      (after detailed placement)
   [INFO DPL-0020] Mirrored 32976 instances      (after clock-tree repair)

The placed, clock-tree, global-route and first routed databases of r21
(``6_dpl.odb``, ``7_cts.odb``, ``8_grt.odb``, ``9_drt.odb``) are
byte-identical to r18's. Before the run, the split stages rewrote r18's
``6_dpl.odb`` and ``7_cts.odb`` byte for byte from r18's inputs, and three
separate mirroring processes of the clock-tree stage agreed. After the run,
``make repeat-cts`` ran r21's clock-tree repair stage twice more from its
tree, each in processes of its own::

   bc5fab2903f790ca04d6279f570a634199e68abe4525d1fcd60076ba6293aed4  build/campion_mwpm/7_cts.odb
   bc5fab2903f790ca04d6279f570a634199e68abe4525d1fcd60076ba6293aed4  build/campion_mwpm/repeat_cts/a/7_cts.odb
   bc5fab2903f790ca04d6279f570a634199e68abe4525d1fcd60076ba6293aed4  build/campion_mwpm/repeat_cts/b/7_cts.odb

The kit-update ECO, rerun in a probe on r18's frozen database, rewrote
r18's ECO database byte for byte. Two streams of r18's DEF with the new
``flow/stream_gds.py`` gave byte-identical GDS files; the old stream wrote
the time of day into the library header, so no two GDS files of earlier
runs could match. ``scripts/compare_builds.sh`` fails on r18 against r19
(all four files differ); the comparison of r21 with the release run is in
the release record.

Figures
-------

r21's final figures equal r20's, since both runs took the same branch of
the mirroring tie and the flow after it is unchanged.

============================== ================ ================
Figure                         Frozen design    ECO design
============================== ================ ================
Setup WNS at SS, TT, FF (ps)   +13.2, +154.3,   +6.0, +149.8,
                               +217.8           +213.6
Hold WNS at SS, TT, FF (ps)    +14.6, +12.2,    +14.8, +12.6,
                               +6.7             +8.5
Worst slew at SS (ns)          0.2986           0.3196
Clock-pin slew at TT (ps)      42.8             43.0
Port skew at SS (ps)           25.9             26.6
Static IR drop                 1.25% (7.85 mV)  1.25% (7.90 mV)
Power on the workload at SS    81.51 mW         81.57 mW
ECO swaps, added, rerouted     none             34, 0, 0
============================== ================ ================

Not run here
------------

The abstract check, the model check and the generated tables came after
commit 2d1ca1c and are not part of this run. On a copy of r21's frozen
build, the abstract check passed on the new abstract and failed, as it
must, on the square abstract; the model check failed at all three corners
(347 outputs and 9 inputs beyond the tolerance at SS), and its failing
case failed on the one moved arc alone. The release run makes all of them
on both designs.
