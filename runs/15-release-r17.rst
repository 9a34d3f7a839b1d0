Run r17: the release run
========================

Run ``r17`` is ``make signoff SIGNOFF_ARGS="--release --record"`` in a fresh
clone of commit cfccf92 with an empty build folder, started at 23:19 and
ended at 01:21 (2 h 02 min) with the flow, the ECO, both designs' views and
the project's checks. It is the third start of the release run: the first two (commits
0b4a7c3 and 9462fdc) were stopped in the clock-tree and reroute stages
when r16's sign-off and the ECO trial showed the misses that commits
9462fdc, cd75d47 and cfccf92 fix.

It does not give the release.

- Both sign-off runs stopped at once with ``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``. The
  release bars and ``--record`` cannot be combined, so ``make signoff
  SIGNOFF_ARGS="--release --record"`` never signs off. The record of r16
  (``SIGNOFF_ARGS=--record``) stands in ``runs/signoff.csv``.
- Then ``signoff run signoff/campion_mwpm.toml --release -j 8`` and
  ``signoff run signoff/campion_mwpm_eco.toml --release -j 6`` ran by hand in
  the clone, on r17's databases (below). They are not one ``make signoff``.

Flow
----

Synthesis, placement and the clock-tree stage repeat r16's figures. The
clock-tree repair stage gave two delay buffers (``delaybuf_10_clk`` and
``delaybuf_11_clk``) other sites than in r16 (0.864 um apart, one
mirrored), with byte-identical logs. Every database before it is
byte-identical to r16's, and every one after it differs. The cause was not
found.

::

   STAGE global_route_repaired   slow setup WNS  -3.2   fast hold  1.5
   STAGE routed (first route)    slow setup WNS   6.3   fast hold -2.1   205 slew and capacitance misses
   STAGE repaired                slow setup WNS   3.7   fast hold 20.0
   REROUTE NETS CHANGED 16075, ROUTED AGAIN 97944
   STAGE routed (second route)   slow setup WNS  -8.3   fast hold  5.4
   SLVT SWAP round 1: 2 paths under 10 ps, 26 cells swapped, worst setup 11.1 ps
   SLEW SWAP 15 pins over the limit, 5 drivers swapped, 4 pins over after
   CLOCK SLEW SWAP 13 clock pins over 75 ps, 3 drivers, 3 swapped
   PORT LEAVES SWAPPED 22
   PORT REGISTERS 823, 0 outside 30 ps, worst -25.1 ps
   STAGE clock_swapped           slow setup WNS  11.0   fast hold  6.7

The four slew misses left after the swap are two AXI write-data inputs and
their input buffers at SS::

   input471/A                            320.00  358.02  -38.02 (VIOLATED)
   input470/A                            320.00  349.20  -29.20 (VIOLATED)
   s_axi_wdata[22]                       320.00  326.51   -6.51 (VIOLATED)
   s_axi_wdata[21]                       320.00  320.75   -0.75 (VIOLATED)

Their pins are at (172.4, 0) and (172.7, 0) on the south edge, and both
input buffers sit at (61.1, 55.9) and (61.2, 56.7), beside the AXI write
registers, about 167 um of wire away. The port's driving cell (BUFx2) drives
that whole wire. In r16 the reroute stage had put a repair buffer on one of
the two nets and the other stayed under the limit, so nothing showed. The
swap cannot help, since the driver is outside the block. The fix belongs
where the input buffers are placed (at their pins), and no run has tried it.

Project checks on the frozen design: floorplan and starting utilization
(46.1%), clock trees after the tree stage at SS and FF, SLVT share 2.69%,
scan shift through all 16 chains and the four-state reset run pass. The
clock check on the final database fails::

   clock_report: FAIL axi_clk tree is 35.0 ps from the clk tree      (SS, limit 30)
   clock_report: FAIL axi_clk tree is 31.8 ps from the clk tree      (FF)

In r16 the same check read 21.6 ps at SS. The post-route swap changed 22
port leaves by one Vt step and 3 leaves for clock-pin slew, which moves the
mean of the core clock; together with the other tree of the clock-tree
repair stage that took the difference past the limit. The swap does not
check the tree balance, and it should.

ECO
---

::

   STAGE frozen                  slow setup WNS -15.7   fast hold 6.3   slew 6
   REPLACED 2 HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L
   SLVT SWAP round 1: 7 paths under 5 ps, 59 cells swapped, worst setup 5.2 ps
   SLEW SWAP 6 pins over the limit, 2 drivers swapped, 4 pins over after
   STAGE repaired                slow setup WNS   5.2   fast hold 6.3   slew 2
   CELLS ADDED 11, REMOVED 609727, RESIZED 1, VT SWAPPED 63, MOVED 0
   NETS REROUTED 20
   STAGE eco                     slow setup WNS   4.9   fast hold -6.7   slew 0

The removed cells are the fill, which the ECO takes out before it places
the new cells and puts back after routing. The 11 new cells are slew
buffers on the two AXI inputs above, and repair chose HB1xp67 delay cells
for them, because the flow frees those cells for hold repair. Routed, the
buffered nets are faster than the long wire was, and the hold check of
``access_wdata[21]`` at FF misses by 6.7 ps (input delay 0). Hold was read
on estimated wires before the route and read +6.3 ps. The ECO does not time
the routed result before it writes the database, and it should.

Sign-off with the release bars
------------------------------

``signoff run signoff/campion_mwpm.toml --release -j 8`` in the clone, 41
minutes, beside the ECO's run::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst input471/A 0.358 ns (at most 0.32), input470/A 0.3492 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 64.426 ps (at most 60), u_gather.served_step_1[39]$_DFF_P_/CLK; 3 of 10474 pins over
   FAIL  record       14 of 17 items passed
           fail die_area_um2: 56454, recorded as 54420 (within 1.09e+03)
   figures: ... setup_slack_ns=0.011034 hold_slack_ns=0.006673 ... power_mw=81.531
   SIGNOFF FAIL campion_mwpm (not signed off): 25 passed; failed: clocks, electrical, record

Slack passes in both modes at every corner (setup +11.0 ps at SS, hold
+6.7 ps at FF), as do DRC, LVS, routing, IR (1.24%), goals and the port
skew (25.1 ps). The record miss compares with the r14 figures that the
release commit still held; ``runs/signoff.csv`` now holds r16's.

The clock-pin slew is worse than r16's (60.07 ps), although the
clock-slew swap gave the leaf of ``u_gather.served_step_1[39]``
(``clkbuf_leaf_189_clk_regs``) its SLVT twin in r17 too. The port-leaf swap
that follows gave four BUFx8 clock buffers and 18 BUFx2 port-skew buffers
their RVT twin,
and it checks neither clock-pin slew nor the balance of the two trees. Which
of its changes raised this pin's slew was not traced. It was tried on r16's
reroute database only, where neither miss showed.

``signoff run signoff/campion_mwpm_eco.toml --release -j 6``, 60 minutes::

   PASS  frozen       5 of 5 items passed
   FAIL  routing      5 of 6 items passed
           fail opens: 11 of 103192 signal nets open: net14066 (_141968_/B on M1 at 101.331 90.333 um does not reach _125052_/A), ...
   FAIL  lvs          6 of 7 items passed
   FAIL  parasitics   0 of 3 items passed
   FAIL  slack        38 of 42 items passed
           fail hold/func/FF: -0.006549 ns (at least 0), s_axi_wdata[21] to access_wdata[21]$_SDFF_PN0_/D; 3 of 21767 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 64.909 ps (at most 60), u_gather.served_step_1[39]$_DFF_P_/CLK; 3 of 10474 pins over
   SIGNOFF FAIL campion_mwpm_eco (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, clocks, record

The 11 open nets are new nets of the ECO's slew buffers: the incremental
route ended at 0 markers but left their M1 pins unreached. The trial on
r16 changed no wire, so the incremental route first ran here. The ECO's
project checks: no banned instance (the frozen database's 2 fail the same
count, as they should), 9 macros and 676 pins as frozen, SLVT share 2.75%,
scan shift passes, and the clock check fails on the tree balance (33.6 ps
at SS, 31.0 ps at FF, limit 30).

Probes on r17's databases
-------------------------

After the run, each change of commit b09771e was tried on the r17 database
that its stage reads, in a scratch folder, before run r18.

The tree balance was not made by the port-leaf swap. The post-route swap
stage, run again on r17's ``9_reroute.odb`` with the clock means printed
before and after each pass, reads::

   CLOCK SLEW SWAP 13 clock pins over 75 ps, 3 drivers, 3 swapped
   AXI TREE before: +35.3 ps from clk
   AXI TREE after: +24.8 ps from clk, 6 of 12 root buffers swapped
   PORT LEAVES before: worst port register -28.1 ps, axi_clk tree +24.8 ps from clk
   PORT LEAVES SWAPPED 20, refused for clock-pin slew 0, port registers 2, tree balance 0
   PORT LEAVES after: worst port register -25.1 ps, axi_clk tree +24.8 ps from clk

So the axi_clk tree was already 35.3 ps late after the second route (7.8 ps
after the tree stage, as in r16), and the diagnosis above, which blamed the
port-leaf swap, is wrong. The new pass gives the delay buffers at the
axi_clk root a faster Vt one at a time until the trees are within 25 ps.
The port-leaf swap now times each change and takes it back on a clock-pin
slew over 75 ps at SS, a worse port register or a worse tree balance; on
this database it refused none for slew.

The clock-pin slew miss sits on ``clknet_leaf_189_clk_regs``, which the
tree stage gave the clock pins of both bank 4 and bank 5 (25 fF each)
besides its registers, in r16 and in r17 alike. The tree stage now gives
each SRAM a leaf of its own; on r17's placed database bank 5 then joins
``clknet_leaf_190_clk_regs`` (41.5 um from its driver) and bank 7
``clknet_leaf_206_clk_regs``. The slew that this gives was not measured
before r18.

The detail-place stage with the input buffers put at their pins, on r17's
``5_gpl.odb``: 295 input buffers moved, 24,497 um in all, and after
legalization all 295 stand within 20 um of their pins (r17: 42 over 100 um
away). Setup at the end of the stage reads -1.7 ps, as in r17.

The ECO's route check: the count of signal nets without wire reads 0 on
r17's frozen ``6_final.odb`` and 11 on its ECO ``6_final.odb``, the nets
that sign-off found open.

The ECO stage of b09771e on r17's frozen database (6 threads, 28 minutes),
with the incremental router started before the edits and the HB cells kept
from slew and setup repair::

   ECO AFTER SWAPS setup 5.2 ps, hold 6.3 ps, 4 slew and capacitance misses
   [INFO RSZ-0038] Inserted 10 buffers in 11 nets.
   CELLS ADDED 10, REMOVED 609727, RESIZED 1, VT SWAPPED 63, MOVED 0
   [INFO DRT-0199]   Number of violations = 297.    (iterations 0 to 3: 297, 16, 6, 0)
   NETS OPEN AFTER ROUTING 0
   NETS REROUTED 19
   STAGE eco
   CORNER slow setup WNS      4.9 TNS        0.0  hold WNS     18.6 TNS        0.0
   CORNER fast setup WNS    195.9 TNS        0.0  hold WNS      6.3 TNS        0.0

Every new net is routed, and hold at FF stays at +6.3 ps in the flow's
timing (r17's ECO: -6.7 ps). This database was not signed off.

