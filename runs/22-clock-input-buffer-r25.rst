Run r25: a buffer beside the clk pin
====================================

Run ``r25`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 06ac6b1 with an empty build folder and the locked limits beside the
clone, started at 04:49 and ended at 08:20 (3 h 31 min). That commit inserts a
``BUFx12_ASAP7_75t_L`` beside the ``clk`` pin after the clock tree is built
(``flow/cts.tcl``), ahead of the tree's root, so that the pin no longer
carries the 110 um of routed net (19.95 fF) from the die edge to the root
buffer. It also adds the clock driver report (``make
clock-driver-report``). The next commit keeps the buffer as a flow option,
``CLK_INPUT_BUFFER``, off by default, for the reasons below; its
``runs/signoff.csv`` is not r25's.

Why
---

Release 1.0.2's model check fails on ``scan_in[15]`` and ``scan_out[15]``
alone, by 6 to 9.5 ps, because the driver's delay into the lumped 19.95 fF
of the Liberty pin differs from its delay into the routed net (integration
notes, section Status). A probe of r24's databases then showed that the
model's clock arcs, timed at the one slew that the specification's BUFx2
gives at the pin, put the model's clock-to-output 7.0 to 8.2 ps later than
flat timing with that BUFx2 on ``clk`` and up to 24.3 ps later with a BUFx12
at SS (``make clock-driver-report``; integration notes, section The clock
pin and the chip's clock driver). A buffer at the pin removes the cause of
both: the pin's net becomes a few um long.

Before the full run, the clock-tree, repair and global-route stages were
run from r24's placement in a scratch folder. Repaired at global route,
setup at SS read +7.4 ps (r24: +8.1 ps) and hold +9.0 ps at SS and
+4.8 ps at FF (r24: +9.5 and +3.4 ps), with no overflow.

Flow
----

The tree stage's mean ``clk`` arrival at SS fell from 480.6 to 426.8 ps,
since the specification's BUFx2 no longer drives the long net, and the
``axi_clk`` balance took 11 delay buffers in place of 12. The stage
figures, worst slack in ps (setup at SS; hold at SS and FF, or the worst
of both where one figure is given), against r24's:

========================= ========= ============= ========= =============
Stage                     r24 setup r24 hold      r25 setup r25 hold
========================= ========= ============= ========= =============
Tree, repaired            +4.3      +14.6 / +7.6  -4.3      +17.3 / +7.6
Global route, repaired    +8.1      +9.5 / +3.4   +7.4      +9.0 / +4.8
Routed                    -2.1      +0.4          +20.1     +1.0
Reroute, repaired         +22.2     +1.7 / +0.4   +21.6     +10.2 / +5.9
Final                     +13.2     +14.6 / +6.7  +13.0     +1.3 / -0.3
========================= ========= ============= ========= =============

Hold in the reroute stage is read from estimated wires on the repaired
nets; the whole block is then routed again, and r24 gained 6.3 ps of hold
at FF there where r25 lost 6.2 ps.

Result
------

::

   SIGNOFF FAIL campion_mwpm (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS campion_mwpm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended with errors from the frozen design's sign-off run
and from the clock driver report (section Models). The frozen design's two
failed checks:

::

   fail hold/func/FF: -0.000295 ns (at least 0), scan_in[9] to u_gather.u_crossbar.stage_offset[2][0]$_DFF_P_/SI; 1 of 21767 endpoints miss, by 0.000295 ns in all
   fail hold/shift/FF: -0.000295 ns (at least 0), scan_in[9] to u_gather.u_crossbar.stage_offset[2][0]$_DFF_P_/SI; 1 of 21766 endpoints miss, by 0.000295 ns in all
   fail slew/func/SS: 1 pins over; worst _124931_/A 0.3276 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst _124931_/A 0.3276 ns (at most 0.32)

The hold miss is a scan input: ``scan_in[9]`` reaches the scan input of a
register clocked 35 ps after the ``clk`` mean through its port buffer
alone (BUFx2, regular Vt), 43.1 ps of data delay against 43.4 ps needed.
The slew miss is the 158 um, 35.8 fF net from ``_124930_``, an OA21x2 in
SLVT, the largest OA21 of the kit, to a BUFx2 that feeds an address pin of
bank 2. The post-route swap stage changes Vt only, which moves no wire: it
cannot strengthen that driver further, and gives the hold path no slower
cell. Both need a buffer, and so a last repair stage with incremental
routing on the routed database, which the flow does not have yet.

The ECO design, which starts from the frozen routed database, inherited
both misses under the updated extraction (hold -0.12 ps at FF, one slew
pin) and mended them in its own repair: 8 buffers on 6 nets and one hold
buffer, with 20 nets routed again incrementally (``eco/kit_eco.tcl``). Its
sign-off gave setup +8.2 ps at SS and hold +6.2 ps at FF, with no slew
miss. That is the kind of last repair stage that the frozen design lacks.

Other frozen figures: setup at SS +12.97 ps, hold at SS +1.13 ps and at TT
+1.36 ps, mean ``clk`` arrival at SS 416.4 ps (r24: 455.9 ps) and
``axi_clk`` 440.1 ps, port skew 25.0 ps, clock-pin slew 40.2 ps at TT,
power 81.52 mW, static IR drop 1.18%, 103,203 placed cells, no DRC
marker or router violation.

Models
------

The ``clk`` pin of every model took 1.49 fF (r24: 19.95 fF), ``axi_clk``
1.34 fF. The model check of the frozen design, run on r25's views in a
scratch folder with this commit's scripts before the run's own check:

========= ======== ===================================
Corner    Result   Largest port difference
========= ======== ===================================
SS        PASS     +2.97 ps (corr group), tolerance 6
TT        PASS     +1.89 ps (corr group), tolerance 4
FF        PASS     +1.23 ps (corr group), tolerance 4
========= ======== ===================================

``scan_in[15]`` and ``scan_out[15]`` lie within 2.1 ps at SS (the scan
group's largest difference).

In the run itself the model check passed on both designs at all three
corners; the ECO design's largest difference was +2.98 ps at SS, +1.88 ps
at TT and +1.22 ps at FF. Its failing case failed on the one moved arc
alone. The project's other checks passed on both designs (reset fanout,
four-state reset run, floorplan, clock checks, SLVT share, scan shift,
the abstract check and its failing case, and the ECO's banned-cell, macro
and pin checks with their failing cases).

The clock driver report of commit 06ac6b1 did not run in r25: its rule
named the nominal model without the output load (``*_anchored.lib``) as a
prerequisite, which matched the pattern rule of the models, so make tried
to build a model of a corner ``slow_anchored`` and stopped, and it deleted
the slow and fast ``*_anchored.lib`` as intermediate files. The next commit
takes the model itself as the prerequisite. The figures below are that
commit's report on r25's frozen databases, with the two files written
again from the nominal models by ``flow/model_anchor.py``; model arrival
less flat arrival at four ``clk``-launched outputs:

=============== =============== ===============
Driver on clk   SS              FF
=============== =============== ===============
BUFx2           0.10 to 0.27 ps 0.09 to 0.16 ps
BUFx4           0.37 to 0.54 ps 0.16 to 0.22 ps
BUFx12          1.35 to 1.52 ps 0.51 to 0.57 ps
=============== =============== ===============

against 7.0 to 24.3 ps at SS and 6.8 to 9.9 ps at FF on r24's.

Decision
--------

The buffer removes the model faults at their cause, and the block met
timing with it up to the reroute stage. The frozen design's last two
misses are of the kind that the reroute stage's full second route can
leave (r24 gained 6.3 ps of hold there, r25 lost 6.2 ps), and the flow has
no stage that mends them without a full route. The buffer therefore stays
off in the current commit, which builds release 1.0.2's databases (its
clock-tree stage rebuilt r24's ``7_1_tree.odb`` byte for byte from r24's
placement), until a last repair stage on the routed database lands.
