Runs
====

Each row is one run of the flow. Timing figures are at the SS corner. Until
the clock tree is built they use ideal clocks, and at synthesis they include no
wires. Area counts standard cells and the nine SRAM macros. A run that decided
something has its own record.

======= ============ ======== ======== ========= ======== ====== ========== =======================================
Run     Stage        WNS (ps) TNS (ps) Hold (ps) Overflow DRC    Area (um2) Record
======= ============ ======== ======== ========= ======== ====== ========== =======================================
synth-1 synthesis    -19.4    -96.7    -12.4     n/a      n/a    18,174     ``synth_first.rst``
synth-3 synthesis    -17.3    -17.3    -12.4     n/a      n/a    17,908     ``synth_first.rst``
ci-1    global place -542.6   -1.23e6  n/a       n/a      n/a    19,035     ``early_scan_ports.rst``
ci-2    detail place -0.6     -0.7     n/a       n/a      n/a    19,462     ``ci_unconnected_supply.rst``
cts-1   clock tree   -126.3   -20,809  +20.9     n/a      n/a    20,372     ``01-clock-tree.rst``
cts-2   clock tree   -1.4     -4.1     +11.1     n/a      n/a    20,261     ``01-clock-tree.rst``
place-1 detail place -57      -83,646  n/a       n/a      n/a    19,568     ``place_first.rst``
place-2 global route -336     n/a      n/a       9,713    n/a    n/a        ``place_first.rst``
r2      detail place +0.8     0        n/a       n/a      n/a    19,530     ``04-placement-timing-rtl.rst``
r2      clock tree   -18.7    -48.4    +6.3      n/a      n/a    20,399     ``04-placement-timing-rtl.rst``
grt-2   global route -159.0   -7,500   +11.7     0        n/a    20,261     ``02-global-route.rst``
grt-3   global route -49.8    -348.6   +23.4     0        n/a    20,458     ``02-global-route.rst``
r3      detail place -2.8     -2.9     n/a       n/a      n/a    19,595     ``05-global-route-r3.rst``
r3      clock tree   -6.4     -6.4     +6.0      n/a      n/a    20,474     ``05-global-route-r3.rst``
r3      global route -106.5   -3,488   -5.9      0        n/a    20,611     ``05-global-route-r3.rst``
r4      synthesis    +164.0   0        -12.4     n/a      n/a    18,387     ``06-registered-ports-r4.rst``
r4      detail place +1.8     0        n/a       n/a      n/a    19,961     ``06-registered-ports-r4.rst``
r4      clock tree   -50.0    -2,976   +2.7      n/a      n/a    20,921     ``06-registered-ports-r4.rst``
r4      global route n/a      n/a      n/a       n/a      n/a    n/a        ``06-registered-ports-r4.rst``
r4c     global route -416.0   -40,927  -31.4     255      n/a    20,921     ``06-registered-ports-r4.rst``
r4c     final        -766.2   -95,065  -35.7     n/a      64,052 20,921     ``07-first-full-pass-r4c.rst``
r5      detail place +2.1     0        n/a       11       n/a    19,858     ``08-crossbar-matrix-r5.rst``
r5      clock tree   -36.6    -185.7   +3.7      n/a      n/a    20,800     ``08-crossbar-matrix-r5.rst``
r5      global route -34.3    -211.3   +3.3      0        n/a    20,818     ``08-crossbar-matrix-r5.rst``
r6      synthesis    +164.0   0        -12.4     n/a      n/a    18,413     ``09-register-names-and-layers-r6.rst``
r6      detail place +1.5     0        n/a       n/a      n/a    19,877     ``09-register-names-and-layers-r6.rst``
r6      clock tree   -16.6    -19.8    +6.1      n/a      n/a    20,804     ``09-register-names-and-layers-r6.rst``
r6      global route -12.9    -73.6    +6.0      0        n/a    20,826     ``09-register-names-and-layers-r6.rst``
r6      detail route n/a      n/a      n/a       n/a      73,893 n/a        ``09-register-names-and-layers-r6.rst``
r7      global route -9.5     -50.3    -2.9      0        n/a    20,827     ``09-register-names-and-layers-r6.rst``
r7      detail route n/a      n/a      n/a       n/a      50,680 n/a        ``09-register-names-and-layers-r6.rst``
r8      detail route n/a      n/a      n/a       n/a      13,490 n/a        ``10-matrix-density-r8-r9.rst``
r9      detail place +0.9     0        n/a       6        n/a    19,915     ``10-matrix-density-r8-r9.rst``
r9      clock tree   -42.7    -42.7    +5.8      n/a      n/a    20,864     ``10-matrix-density-r8-r9.rst``
r9      global route -32.5    -91.8    +4.3      0        n/a    20,902     ``10-matrix-density-r8-r9.rst``
r9      detail route n/a      n/a      n/a       n/a      9,718  n/a        ``10-matrix-density-r8-r9.rst``
r10     global route -31.0    -107.9   +4.7      0        n/a    n/a        ``10-matrix-density-r8-r9.rst``
r10     detail route n/a      n/a      n/a       n/a      4,288  n/a        ``10-matrix-density-r8-r9.rst``
r11     detail place +0.9     0        n/a       n/a      n/a    19,915     ``11-routed-pass-r11.rst``
r11     clock tree   -42.7    -42.7    +5.8      n/a      n/a    20,864     ``11-routed-pass-r11.rst``
r11     global route -21.3    -86.7    -3.6      0        n/a    20,902     ``11-routed-pass-r11.rst``
r11     detail route n/a      n/a      n/a       n/a      0      n/a        ``11-routed-pass-r11.rst``
r11     final        -38.3    -195.3   -6.1      n/a      43,412 20,902     ``11-routed-pass-r11.rst``
r12     detail place +0.5     0        n/a       n/a      n/a    19,929     ``12-eco-route-r12-r13.rst``
r12a    clock tree   -11.8    -11.8    +3.7      n/a      n/a    20,865     ``12-eco-route-r12-r13.rst``
r12a    global route -1.2     -1.2     +4.1      0        n/a    20,915     ``12-eco-route-r12-r13.rst``
r12a    detail route n/a      n/a      n/a       n/a      0      n/a        ``12-eco-route-r12-r13.rst``
r12     clock tree   -11.8    -11.8    +3.7      n/a      n/a    20,865     ``12-eco-route-r12-r13.rst``
r12     global route -0.7     -0.7     +7.6      0        n/a    20,908     ``12-eco-route-r12-r13.rst``
r12     detail route n/a      n/a      n/a       n/a      0      n/a        ``12-eco-route-r12-r13.rst``
r12     final        -31.4    -31.4    +10.7     n/a      0      21,364     ``12-eco-route-r12-r13.rst``
r13     final        +7.0     0        +8.1      n/a      0      21,410     ``12-eco-route-r12-r13.rst``
r14     clock tree   -11.8    -11.8    +3.7      n/a      n/a    20,865     ``12-eco-route-r12-r13.rst``
r14     global route -1.1     -1.1     -1.8      0        n/a    20,909     ``12-eco-route-r12-r13.rst``
r14     detail route n/a      n/a      n/a       n/a      0      n/a        ``12-eco-route-r12-r13.rst``
r14     final        +12.3    0        +6.5      n/a      0      21,414     ``12-eco-route-r12-r13.rst``
r15     detail place -1.7     n/a      n/a       n/a      n/a    n/a        ``13-outline-calibration-r15-r16.rst``
r15     clock tree   -23.1    n/a      +4.4      n/a      n/a    n/a        ``13-outline-calibration-r15-r16.rst``
r15     global route -32.4    n/a      n/a       n/a      n/a    n/a        ``13-outline-calibration-r15-r16.rst``
r15     detail route -3.7     n/a      -0.5      n/a      0      n/a        ``13-outline-calibration-r15-r16.rst``
r16     detail place -1.7     -1.7     n/a       n/a      n/a    19,924     ``13-outline-calibration-r15-r16.rst``
r16     clock tree   -30.0    -69.4    +2.8      n/a      n/a    20,893     ``13-outline-calibration-r15-r16.rst``
r16     global route -1.3     -1.3     +3.4      0        n/a    20,917     ``13-outline-calibration-r15-r16.rst``
r16     detail route +19.7    0        -0.6      n/a      0      20,917     ``13-outline-calibration-r15-r16.rst``
r16     reroute      +0.6     0        +0.6      n/a      0      21,421     ``13-outline-calibration-r15-r16.rst``
r16     swap         +17.9    0        +0.6      n/a      n/a    21,421     ``13-outline-calibration-r15-r16.rst``
r17     detail place -1.7     -1.7     n/a       n/a      n/a    19,924     ``15-release-r17.rst``
r17     clock tree   -30.0    -69.4    +2.8      n/a      n/a    20,893     ``15-release-r17.rst``
r17     global route -3.2     -3.2     +1.5      0        n/a    n/a        ``15-release-r17.rst``
r17     detail route +6.3     0        -2.1      n/a      0      n/a        ``15-release-r17.rst``
r17     reroute      -8.3     -8.3     +5.4      n/a      0      21,430     ``15-release-r17.rst``
r17     swap         +11.0    0        +6.7      n/a      n/a    21,430     ``15-release-r17.rst``
r17     final        +11.0    0        +6.7      n/a      0      21,431     ``15-release-r17.rst``
r17     ECO final    +4.9     0        -6.5      n/a      11     n/a        ``15-release-r17.rst``
r18     detail place -1.7     -1.7     n/a       n/a      n/a    19,921     ``16-closure-r18-r19.rst``
r18     clock tree   +6.7     0        +2.8      n/a      n/a    20,888     ``16-closure-r18-r19.rst``
r18     global route +8.1     0        +3.4      0        n/a    20,910     ``16-closure-r18-r19.rst``
r18     detail route -2.1     -2.1     +0.4      n/a      0      20,910     ``16-closure-r18-r19.rst``
r18     reroute      +20.9    0        +7.2      n/a      0      21,413     ``16-closure-r18-r19.rst``
r18     swap         +20.9    0        +7.2      n/a      n/a    21,413     ``16-closure-r18-r19.rst``
r18     final        +20.9    0        +7.2      n/a      0      21,413     ``16-closure-r18-r19.rst``
r18     ECO final    +5.1     0        +7.5      n/a      0      21,414     ``16-closure-r18-r19.rst``
r19     clock tree   +6.7     0        +2.8      n/a      n/a    20,888     ``16-closure-r18-r19.rst``
r19     global route +10.6    0        -4.6      0        n/a    n/a        ``16-closure-r18-r19.rst``
r19     detail route +2.4     0        -5.9      n/a      0      n/a        ``16-closure-r18-r19.rst``
r19     reroute      +15.3    0        +5.0      n/a      0      n/a        ``16-closure-r18-r19.rst``
r19     final        +15.3    0        +5.0      n/a      0      n/a        ``16-closure-r18-r19.rst``
r20     detail place -1.7     -1.7     n/a       n/a      n/a    19,921     ``17-release-r20.rst``
r20     clock tree   +6.7     0        +2.8      n/a      n/a    20,888     ``17-release-r20.rst``
r20     global route +8.1     0        +3.4      0        n/a    20,910     ``17-release-r20.rst``
r20     detail route -2.1     -2.1     +0.4      n/a      0      20,910     ``17-release-r20.rst``
r20     reroute      +13.2    0        +6.7      n/a      0      21,454     ``17-release-r20.rst``
r20     swap         +13.2    0        +6.7      n/a      n/a    21,454     ``17-release-r20.rst``
r20     final        +13.2    0        +6.7      n/a      0      21,454     ``17-release-r20.rst``
r20     ECO final    +6.0     0        +8.5      n/a      0      21,454     ``17-release-r20.rst``
======= ============ ======== ======== ========= ======== ====== ========== =======================================

synth-1 has 91,865 cells at ``LANES`` = 105 and synth-3, on later RTL,
88,397. synth-2 (87,139 cells, -6.6 ps) ran on RTL that was still being
edited and is superseded by synth-3. ci-1 is a dry run of CI in a scratch
build folder. Its figures are from the stitched global placement before timing
repair (36% utilization), and its detailed placement stopped on DPL-0033 with
320 edge and tap cells off the rows. ci-2 reached detailed placement with
ideal clocks and stopped in the placed-database check on 3,866 supply pins of
repair buffers that are on no net. Hold is the worse of the SS and FF
corners. The r3 rows at global route are on global-route parasitics.

r4 built commit b531e59, the frozen RTL. Its global route with the settings
of r3 did not converge and was stopped after 75 minutes (no figures). r4c is
the global route of the same clock-tree database with ten congestion
iterations, no trunk rule and no repair, and it is the database that went on
to detailed routing. The detailed route of r3 was stopped after its first
round (70 minutes, about 100,000 markers) to leave the machine to r4.

r5 is the frozen RTL with the crossbar placed as a matrix (flow of commit
8740364). Its detail place row gives the overflow of ``make congestion``.
A detailed route of r5 on six threads was stopped after 55 minutes, before
its first round had reported, once r6 had routed globally without overflow.

r6 starts from synthesis again, with the flops named after their array
elements (commit 9f1af36), and takes the late port registers up one level
of the clock tree (commit 8fc0a0b). Its RTL is still the frozen one. Its
first round of detailed routing ended with 73,893 markers, and the second was
stopped at 10%. r7 routes the clock-tree database of r6 with the layer
adjustments of commit aa260fa. The detail route rows give the markers after
the first round.

r8 routes the global-route database of r7 again on 14 threads. Its detail
route row gives the markers after the third round (round 2), when the run
was stopped. r9 starts from synthesis again with a partial blockage over the
crossbar matrix in global placement and the matrix at a density of 0.40
(commit cd42623). Its detail place row gives the overflow of
``make congestion``, and its detail route row the markers after the second
round (round 1), when it was stopped. r10 routes the clock-tree database of
r9 without the clock trunks' double-width rule, in a scratch folder. Its
detail route row gives the markers after the third round (round 2); it was
stopped in the fourth.

r11 is ``make signoff`` from a fresh clone of commit d8e6a8b with an empty
build folder. Its ECO stage stopped, and the final row is the routed
database without the ECO repair, as timed by the sign-off run (extracted
parasitics). Its DRC figure is the sign-off routing check's marker count
(the router itself ended at 0); r4c's is the router's.

r12 is ``make signoff`` from a fresh clone of commit edea27a. Its first
piece (rows r12a) stopped in the ECO stage; the clone then moved to commit
4c6c9a0 and built again from the clock-tree stage (rows r12), and to commit
6f44c15 for the GDS stream. r13 continues r12's clone from the ECO stage
with commit 0222bd3 (slew margins and the post-route Vt swap). The final
rows are the sign-off run's timing on extracted parasitics, and their DRC
figure is the sign-off routing check's marker count.
r14 is ``make signoff`` from a fresh clone of commit d673f31 (scan ports in
the port-register balance), run once through without a stop; its clone
moved to commit c87283c (documents, records and pending list only) before
its sign-off run.

r15 is ``make signoff`` from a fresh clone of commit 66cef68, the first run on
the 237.6 um outline. It stopped in the reroute stage when its machine was
shut down. Its detail route row is the routed database as extracted and
timed with the SDC read after the SPEF, in a probe. r16 is ``make signoff``
from a fresh clone of commit e98874e (calibrated layer RC). Its detail route
row is the first route as the reroute stage extracted it, its reroute row
the second route, and its swap row the post-route swap. The hold figures of
r15 and r16 are at FF.

r17 is ``make signoff SIGNOFF_ARGS="--release --record"`` from a fresh clone
of commit cfccf92, the release run. Its rows follow r16's definitions. Its
final rows are the by-hand ``signoff run --release`` of the frozen design and
of the ECO on r17's databases, since both sign-off runs inside ``make``
stopped with a sign-off error.

r18 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
a6f1f53. Its clock tree row is the end of the clock-tree repair stage, its
global route row the repaired global route, its detail route row the first
route as the reroute stage extracted it, and its reroute row the second
route as the swap stage extracted it. Its final rows are the sign-off runs'
figures (frozen: one slew pin over, the rest passes; ECO: SIGNOFF PASS).

r19 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
d416a70, with r18's row definitions. Its final row is the frozen design's
sign-off run (SIGNOFF PASS).

r20 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit
512d5c9, the release run, with r18's row definitions. Its final rows are
the two sign-off runs under the release bars (both SIGNOFF PASS); the ECO
row's area is the final database's after the ECO's Vt swaps.

r21 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
2d1ca1c, with the locked limits beside the clone and r18's row
definitions. Mirroring now runs in processes of its own, and r21's
databases are r18's up to the first route and give r20's final figures
(``runs/18-record-r21.rst``).

r22 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit
0bd6de2, the release run of release 1.0.1, with r18's row definitions. Its
final databases and GDS of both designs are byte-identical to r21's, and
both sign-off runs give SIGNOFF PASS under the release bars
(``runs/19-release-r22.rst``).

r23 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
d831983 on a newly set-up machine, with the locked limits beside the clone
and r18's row definitions. Its final databases and GDS of both designs have
r22's hashes, both sign-off runs give SIGNOFF PASS, and the record left
``runs/signoff.csv`` unchanged (``runs/20-record-r23.rst``).

r24 is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r24`` from a fresh
clone of commit 116bf1c, the release run of release 1.0.2, with r18's row
definitions. Its final databases and GDS of both designs are byte-identical
to r23's, both sign-off runs give SIGNOFF PASS under the release bars, and
the model check fails on two ports alone (``runs/21-release-r24.rst``).

r25 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
06ac6b1, with a buffer beside the ``clk`` pin. The model check passed on
every port of both designs, and the ECO design gave SIGNOFF PASS, but the
frozen design missed hold at FF by 0.295 ps and slew on one pin, so the
buffer stays off and ``runs/signoff.csv`` keeps r21's record
(``runs/22-clock-input-buffer-r25.rst``).

Two records are probes on r24's databases in scratch folders, not runs of
the flow: the power and static IR items with the decoding window
(``23-power-window-r24.rst``) and the clock-tree reading of the scheduler's
worst paths (``24-clock-skew-scheduler.rst``).

r26 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r26`` from a fresh
clone of commit e11649d on a newly set-up machine, the record run of
release 1.0.3: the clock input buffer on, the last repair stage on the
routed database, and power and static IR on the decoding window. Both
sign-off runs give SIGNOFF PASS, every project check passes on both
designs, the model check on every port at SS, TT and FF included, and the
run renewed ``runs/signoff.csv`` (``runs/25-record-r26.rst``).

The interface's figures for capacity, stalled ports, rates and 53 lanes come
from RTL simulations of commit 85b4693 in scratch folders, not runs of the
flow (``26-interface-figures.rst``).

r27 is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r27`` from a fresh
clone of commit 85b4693, the release run of release 1.0.3. Its final
databases and GDS of both designs have r26's hashes, and the frozen
design's sign-off gives SIGNOFF PASS under the release bars. The ECO
design's sign-off, the model check and the generated tables had not ended
when the run was stopped (``runs/27-release-r27.rst``).

Three one-line faults that read an undefined bit of ``STATUS``, ``CONTROL``
or ``BOUNDARY`` as 1 passed the bench of commit afea32a and fail the bench
that now compares those bits, in scratch clones and not runs of the flow
(``28-undefined-register-bits.rst``).
