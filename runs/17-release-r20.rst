Run r20: the release run
========================

Run ``r20`` is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit 512d5c9 with an empty build folder, started at 08:42 and ended at
11:07 (2 h 25 min) with the flow, the ECO, both designs' views, both
sign-off runs under the release bars and the project's checks. Commit
512d5c9 is the flow of commit 6083c0b (the port-leaf swap rule) with an
empty ``signoff/pending``. The release bars compare the figures with
``runs/signoff.csv``, which holds r19's record.

It gives the release: ``SIGNOFF PASS`` for both designs, every project
check passing, and ``make signoff`` ending without an error.

Flow
----

::

   INPUT BUFFERS AT PINS 295, moved 24497 um in all
   STAGE detail_place            slow setup WNS  -1.7
   MEAN ARRIVAL slow clk 480.6 axi_clk 488.4 ps
   STAGE cts                     slow setup WNS   6.7   fast hold  2.8
   STAGE global_route_repaired   slow setup WNS   8.1   fast hold  3.4
   REROUTE ROUTED setup -2.1 ps, hold 0.4 ps, 200 slew and capacitance misses   (first route)
   STAGE repaired                slow setup WNS  22.2   fast hold  0.4
   REROUTE NETS CHANGED 16440, ROUTED AGAIN 97900
   STAGE routed (second route)   slow setup WNS  13.2   fast hold  6.7
   SLEW SWAP 3 pins over the limit, 2 drivers swapped, 0 pins over after
   CLOCK SLEW SWAP 2 clock pins over 75 ps, 2 drivers, 2 swapped
   AXI TREE before: +39.0 ps from clk
   AXI TREE after: +24.7 ps from clk, 10 of 12 root buffers swapped
   PORT LEAVES before: worst port register -32.1 ps, 20 past 30 ps, 212 past 25 ps, axi_clk tree +24.7 ps from clk
   PORT LEAVES SWAPPED 52, refused for clock-pin slew 0, port registers 1, tree balance 0
   PORT LEAVES after: worst port register -25.9 ps, 0 past 30 ps, 9 past 25 ps, axi_clk tree +24.7 ps from clk
   STAGE final                   slow setup WNS  13.2   fast hold  6.7

The clock-tree repair stage took r18's branch of the mirroring tie
(Reproducibility, below), so r20's clock-tree, global-route and first
detailed-route databases are r18's, and its second route follows r18's
flow with the 30% reroute slew margin of d416a70. The port-leaf swap under
the rule of 6083c0b kept 52 swaps and refused one, and left no port
register past 30 ps (r19: 20).

Sign-off of the frozen design
-----------------------------

``signoff run signoff/campion_mwpm.toml -j 8 --release``, 38 minutes::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_problem_interval_cycles=9.03 bench_latency_cycles=50 synth_cells=88862 die_area_um2=56454
            core_area_um2=54420 cell_area_um2=14132 wire_length_um=9.3689e+05 power_mw=81.51 period_ns=1
            setup_slack_ns=0.013203 hold_slack_ns=0.006651 ...
   SIGNOFF PASS campion_mwpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +13.2 ps at SS, +154.3 ps at TT, +217.8 ps at FF; hold +14.6 ps at
SS, +12.2 ps at TT, +6.7 ps at FF; scan shift setup +4.45 ns at SS; worst
slew 0.299 ns at SS; clock-pin slew 42.8 ps at TT; port skew 25.9 ps
(limit 50); IR 1.25% (7.85 mV on VSS); 81.51 mW at SS; 103,207 placed
cells. ``lock`` is not applicable because the clone has no locked copy
beside it to compare with.

Project checks, all passing: four-state reset run (216 samples, 0
unknown), reset fanout, floorplan and starting utilization, clock trees
after the tree stage at SS and FF, SLVT share 2.21%, scan shift through all
16 chains (1,392 shift cycles), and the clock check on the final database::

   SS  axi_clk mean insertion minus clk mean insertion: 0.1 ps (limit 30)
   SS  ovf      clk            211        -26.8  ovf_data\[195\]$_DFF_P_
   SS  corr     clk            284        -25.9  u_assembly.entry\[262\]$_DFF_P_
   SS  clock_report: PASS (port registers within 30 ps, trees within 30 ps)
   FF  axi_clk mean insertion minus clk mean insertion: 24.5 ps (limit 30)
   FF  clock_report: PASS (port registers within 30 ps, trees within 30 ps)

ECO
---

The kit-update ECO on r20's final database, 4 minutes, replaced the one
banned instance and closed by Vt swaps alone::

   BANNED BEFORE 1
   REPLACED 1 HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L
   STAGE replaced                slow setup WNS   0.7   fast hold  8.5   slew 2
   SLVT SWAP round 1: 2 paths under 5 ps, 21 cells swapped, worst setup 4.6 ps
   SLVT SWAP round 2: 1 paths under 5 ps, 11 cells swapped, worst setup 6.0 ps
   SLEW SWAP 2 pins over the limit, 1 drivers swapped, 0 pins over after
   ECO AFTER SWAPS setup 6.0 ps, hold 8.5 ps, 0 slew and capacitance misses
   CELLS ADDED 0, REMOVED 0, RESIZED 0, VT SWAPPED 34, MOVED 0
   NETS REROUTED 0

Under the updated capacitance the frozen design read +0.7 ps of setup at
SS and two slew pins over before the ECO.

``signoff run signoff/campion_mwpm_eco.toml -j 8 --release``, 36 minutes,
beside the frozen design's run::

   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS campion_mwpm_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup +6.0 ps at SS, hold +8.5 ps at FF, worst slew 0.3196 ns at SS (limit
0.32), clock-pin slew 43.0 ps at TT, port skew 26.6 ps, IR 1.25% (7.90 mV on
VSS), 81.57 mW at SS; sign-off counts 0 cells added, 34 resized, 0 nets
rerouted. The ECO checks pass: no banned instance in the ECO database (the
frozen database's one fails the same count, as it must), 676 pins equal
and 9 macros as frozen (the cases with one swapped pin pair and one moved
macro fail), SLVT share 2.24%, scan shift through all 16 chains, and the
clock check at SS (axi_clk -1.7 ps from clk, worst port register -27.5 ps)
and FF.

CI
--

``.ci/run`` in a fresh clone of commit 512d5c9 with an empty HOME and a
bare environment, beside r20's synthesis and placement: 962 s, ending
without an error.

Reproducibility
---------------

The databases of r18 and r19 are byte-identical through ``7_1_tree.odb``
and differ from ``7_cts.odb`` (the clock-tree repair stage) on, with
byte-identical stage logs. A dump of both ``7_cts.odb`` (every instance's
id, name, master, location, orientation and status; every net's id, name,
type, rule and pins) differs in two lines::

   r18  delaybuf_10_clk BUFx12_ASAP7_75t_L 159732 79380 MY
   r18  delaybuf_11_clk BUFx12_ASAP7_75t_L 159948 78840 R0
   r19  delaybuf_10_clk BUFx12_ASAP7_75t_L 159732 79380 R0
   r19  delaybuf_11_clk BUFx12_ASAP7_75t_L 159948 78840 MY

The two buffers abut in a chain (``delaynet_9_clk`` to ``delaynet_11_clk``),
so mirroring either one shortens ``delaynet_10_clk`` by the same amount,
and the stage's ``optimize_mirroring`` keeps whichever it tries first.
That order is a sort by half-perimeter, and nets of equal half-perimeter
keep the order of a hash table keyed by the nets' memory addresses
(OpenROAD's detailed placer, ``OptimizeMirroring``), which depends on what
the process allocated before.

Probe, in a scratch folder at 8 threads: the stage's script, with a
``write_db`` added just before ``optimize_mirroring``, on r19's
``7_1_tree.odb``. Its ``7_cts.odb`` is byte-identical to r19's (its log
equals r19's but for the run time). Then ``optimize_mirroring`` alone on
the database written before it, each in a new process at one thread,
three times with address randomization and three times without
(``setarch -R``): all six mirrored 32,976 instances, with one result, in
which ``delaybuf_10_clk`` is the mirrored one (r18's). The stage and a
process that has only read the database choose differently, and the
stage's choice varies between processes.

Not done: mirroring in a process of its own (read, mirror, write) would
make the stage repeat. The flow does not do so yet, since the change
would move every later database of the release.

Run r20 (above) took r18's branch: its ``7_cts.odb``, ``8_grt.odb`` and
``9_drt.odb`` are byte-identical to r18's (r18 and r20 differ in code only
from the reroute stage on), and every database before ``7_cts.odb`` is
byte-identical to r19's. The global and detailed routers repeat exactly at
their pinned thread counts; the mirroring tie is the one difference found
between runs of the same input.
