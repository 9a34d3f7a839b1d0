Runs r15 and r16: the 237.6 um outline and the calibrated estimate
===================================================================

Both runs are ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an
empty build folder, on 15 cores (8 threads for the stages, 14 for detailed
routing). Run ``r15`` builds commit 66cef68, the first flow on the 237.6 um
outline. It stopped when its machine was shut down during the reroute stage,
and its databases are gone. Run ``r16`` builds commit e98874e, which adds the
fixes below.

Outline
-------

The frozen netlist has 11,393 um2 of standard cells and 7,174 um2 of macros
(r15 synthesis, identical in r16). On the L-shaped core of each outline on
the 4.32 um grid that gives a starting utilization of:

======== ============= ===========
Die (um) Core L (um2)  Starting
======== ============= ===========
233.28   38,821        47.8%
237.6    40,306        46.1%
241.92   41,809        44.4%
======== ============= ===========

The floorplan check (``make check-floorplan``) computes this from the
synthesis report and fails unless the die is the step nearest 46%. On r15's
placement it passed on 237.6 um, and ``make check-floorplan-outline-bad``
(the same check on a copy of the settings with 233.28 um) fails as it
should (CI run on a fresh clone of e98874e)::

   starting utilization: 11393 um2 of cells and 7174 um2 of macros on a 233.28 um die is 47.8% (target 46%)
   FAIL die side 233.28 um is not the 4.32 um step nearest 46% (237.60 um starts at 46.1%)

The extra 4.3 um of side went to the crossbar matrix west of banks 4 to 7,
where r14 had 486 gcells at 100% of their tracks (floorplan note, section
Crossbar matrix).

r15: estimate against extraction
--------------------------------

r15 placed at -1.7 ps with ideal clocks, built the trees at -23.1 ps (hold
+4.4 ps at FF) and ended global-route repair at -32.4 ps with 2,358 SLVT
cells. The worst path ran from the ``corr_ready`` port to the enable of the
clock gates of ``u_assembly.g_entry[1]`` to ``[3]``. Those gates are clocked
near 290 ps, while the port budget counts from the mean arrival of about
490 ps, so the enable has 200 ps less than a port register. Every logic
cell on the path was already SLVT, and the gates themselves were left at
RVT, because the swap pass skipped clock gates.

Detailed routing ended at 0 markers in about 20 minutes (18 GB peak). The
reroute stage read -17.1 ps for the routed database. The same SPEF, read
before the SDC in a probe, gave -3.7 ps. The port budgets take the mean
clock arrival when the SDC is read, and the stage read the SDC before the
SPEF, so the budgets came from unrouted clock nets. Repair reached -17.0 ps
on that figure with 481 buffers and 365 hold buffers, and the second route
ended at 0 markers. The machine stopped before the post-route swap.

Calibration
-----------

``make rc-calibration`` on r15 estimates the global-routed database as
repair sees it, extracts the routed one, and fits wire capacitance and
resistance per layer and per via, net by net (97,882 nets,
``scripts/rc_compare.py``)::

   Layer  fit C / kit  fit R / kit
   M2     1.037        0.643
   M3     1.073        0.861
   M4     1.013        0.887
   M5     1.117        0.984
   M6     1.048        1.001
   M7     1.176        0.998
   Vias   within 1 to 4% of the kit (V1 17.44 ohm against 17.2)

   C: estimate over extraction 1.045 in total, median 1.044, 10th 0.865, 90th 1.400
   R: estimate over extraction 1.160 in total, median 1.326
   C of nets over 50 um: 0.953

The fitted factors now scale the kit's layer values in ``flow/layer_rc.tcl``
for every estimate. On r15's worst path the estimate read -33.3 ps with the
kit's values and -37.6 ps with the fitted ones, against -3.7 ps extracted,
so the path stayed outside the 10 ps aimed for. The difference is
the ``corr_ready`` input net: global routing gave it 19.9 fF and 86.2 ps,
the detailed route 14.8 fF and 52.8 ps. That is a difference of length,
which no per-layer factor removes.

Fixes in e98874e
----------------

- Layer RC from the fit above.
- The reroute stage reads the SDC after the SPEF.
- The SLVT pass finds hierarchical cells through the timer. ``findInst``
  missed names with escaped brackets, so cells inside the units were never
  swapped.
- A clock gate gets its SLVT twin when a path ends at its enable. The
  enable's setup at SS falls from about 75 ps (RVT) to 40 ps (SLVT).

r16
---

Synthesis gave the frozen netlist (18,413 um2 with macros). Stage by stage
at SS, with FF hold (``runs/index.rst``)::

   STAGE detail_place            setup   -1.7 (ideal clocks)
   STAGE cts           slow setup WNS  -30.0  hold WNS 14.1 / fast hold  2.8
   STAGE global_route_repaired   slow setup WNS  -1.3   fast hold  3.4
   SLVT SWAP round 1: 261 paths under 20 ps, 1622 cells swapped, worst setup -0.3 ps, SLVT 2750 of 103003
   STAGE routed (first route)    slow setup WNS  19.7   fast hold -0.6   231 slew and capacitance misses
   STAGE repaired                slow setup WNS  20.7   fast hold 20.0
   REROUTE NETS CHANGED 15849, ROUTED AGAIN 97942
   STAGE routed (second route)   slow setup WNS   0.6   fast hold  0.6
   SLVT SWAP round 1: 3 paths under 10 ps, 32 cells swapped, worst setup 17.9 ps
   SLEW SWAP 4 pins over the limit, 2 drivers swapped, 0 pins over after
   STAGE swapped                 slow setup WNS  17.9   fast hold  0.6

With the calibrated estimate, the first route read +19.7 ps against -1.3 ps
estimated after repair, where r15 read -3.7 ps against -32.4 ps. Both
detailed routes ended at 0 markers (18.0 and 31.1 minutes for the first
route and the whole reroute stage, 18.1 GB peak).

The second route still moves hold: repair left +20.0 ps at FF and the
second route read +0.6 ps. The slack is positive, but it is the smallest
margin of the block.

r16 sign-off
------------

``signoff run signoff/campion_mwpm.toml -j 8 --record``, 49 minutes::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row campion_mwpm:electrical: remove the row
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.068 ps (at most 60), u_gather.served_step_1[39]$_DFF_P_/CLK; 1 of 10474 pins over
           fail slew/shift/TT: 60.068 ps (at most 60), u_gather.served_step_1[39]$_DFF_P_/CLK; 1 of 10474 pins over
   FAIL  goals        4 of 5 items passed
           fail pending/*: nothing fails under the pending row campion_mwpm:goals: remove the row
   figures: ... die_area_um2=56454 ... setup_slack_ns=0.016721 hold_slack_ns=0.000584 ...
   SIGNOFF FAIL campion_mwpm (not signed off): 24 passed; failed: clocks, electrical, goals

The electrical and goals rows fail only because they had nothing left to
fail: r14's slew pins are gone, and the die is the 237.6 um square (56,454
um2). Slack passes in both modes at every corner (setup +16.7 ps, hold +0.6
ps).

The clock miss is one register clock pin at TT. Its leaf buffer
(``clkbuf_leaf_189_clk_regs``, BUFx12 LVT) drives 59 fF: ten registers and
the clock pins of banks 4 and 5, 25 fF each, 25 um away. In OpenSTA the pin
reads 59.3 ps at TT and 82.1 ps at SS. The post-route swap now gives an
SLVT twin to the driver of every register or macro clock pin over 75 ps at
SS (``SWAP_CLOCK_SLEW``, commit cd75d47). On r16's reroute database it
swapped 3 leaf buffers for 11 pins, the pin read 55.1 ps at TT, and worst
hold at FF rose from +0.6 to +2.9 ps, since the capturing registers of the
shortest path sit on one of those leaves. At TT no other register clock pin
is over 55 ps; the six bank clock pins over 55 ps stay under 60.

r16's clone also ran the project's checks and a trial of the kit-update
ECO on its final database (kit-update record).
