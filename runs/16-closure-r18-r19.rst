Runs r18 and r19: closure after the release run
================================================

Run r18
-------

Run ``r18`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit a6f1f53 (the flow of commit b09771e and an empty pending list) with an
empty build folder, started at 03:36. The changes against r17 are the
fixes of r17's misses, each tried first on r17's databases
(``15-release-r17.rst``, Probes):

- the detail-place stage puts every input buffer at its pin before repair;
- the tree stage gives each SRAM clock pin a register leaf of its own;
- the post-route swap balances the axi_clk tree by the Vt of its root delay
  buffers, and times each port-leaf swap before keeping it;
- the kit ECO starts the incremental router before its edits, keeps the HB
  cells to hold repair, and fails on a net left without wire;
- make refuses ``--release`` together with ``--record``.

Flow
~~~~

::

   INPUT BUFFERS AT PINS 295, moved 24497 um in all
   STAGE detail_place            slow setup WNS  -1.7
   SRAM u_gather.gen_bank\[4\].u_bank.u_ram on clknet_leaf_189_clk_regs, 30.6 um from its driver
   SRAM u_gather.gen_bank\[5\].u_bank.u_ram on clknet_leaf_190_clk_regs, 41.5 um from its driver
   MEAN ARRIVAL slow clk 480.6 axi_clk 488.4 ps
   STAGE cts                     slow setup WNS   6.7   fast hold  2.8
   STAGE global_route_repaired   slow setup WNS   8.1   fast hold  3.4
   STAGE routed (first route)    slow setup WNS  -2.1   fast hold  0.4   200 slew and capacitance misses
   STAGE repaired                slow setup WNS  22.2   fast hold  0.4
   REROUTE NETS CHANGED 15488, ROUTED AGAIN 97900
   STAGE routed (second route)   slow setup WNS  20.9   fast hold  7.2
   SLEW SWAP 9 pins over the limit, 3 drivers swapped, 1 pins over after
   CLOCK SLEW SWAP 2 clock pins over 75 ps, 2 drivers, 2 swapped
   AXI TREE before: +25.2 ps from clk
   AXI TREE after: +24.4 ps from clk, 1 of 12 root buffers swapped
   PORT LEAVES SWAPPED 9, refused for clock-pin slew 0, port registers 28, tree balance 0
   PORT REGISTERS 823, 0 outside 30 ps, worst -26.7 ps
   STAGE final                   slow setup WNS  20.9   fast hold  7.2

The pin left over the slew limit after the swap is the clock-gate enable
below. Its driver is already SLVT, so the swap cannot mend it.

Sign-off of the frozen design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/campion_mwpm.toml -j 8 --record``, 59 minutes::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_gather.gen_bank[0].u_data_gate.u_icg/ENA 0.3208 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_gather.gen_bank[0].u_data_gate.u_icg/ENA 0.3208 ns (at most 0.32)
   figures: ... cell_area_um2=14092 wire_length_um=9.3655e+05 power_mw=81.489 period_ns=1
            setup_slack_ns=0.020907 hold_slack_ns=0.007204 ...
   SIGNOFF FAIL campion_mwpm (not signed off): 26 passed; failed: electrical;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passes: slack in both modes at every corner (setup
+20.9 ps at SS, hold +7.2 ps at FF), clocks (clock-pin slew 42.1 ps at TT
against 60, port skew 26.7 ps against 50), DRC, LVS, routing, IR (1.24%,
7.80 mV on VSS), power (81.49 mW at SS) and goals. The clock-pin slew miss
of r16 and r17 (60.1 and 64.4 ps) is gone with the SRAM leaves.

The enable net ``u_gather.gen_bank[0].data_valid`` runs 130 um from its
INVx1 driver at (88, 67) to the clock gate at (91, 198), which the tree
stage had moved 14 um further north. Timed on r18's first route, with the
reroute stage's own setup, it read 248.8 ps at SS (18.5 fF of wire), under
the 256 ps that the reroute repair's 20% slew margin acts on; the second
route took it to 320.8 ps. Commit d416a70 raises that margin to 30%.

Project checks: four-state reset run, reset fanout, floorplan and starting
utilization, clock trees after the tree stage at SS and FF, SLVT share
(2.21%), scan shift through all 16 chains (1,392 shift cycles) pass. The
clock check on the final database passes at SS (axi_clk 19.3 ps from clk,
worst port register -27.9 ps on ``corr_data[80]``) and at FF (24.5 ps).

ECO of r18
~~~~~~~~~~

The kit-update ECO on r18's final database, 31 minutes::

   ELECTRICAL frozen slew 5, capacitance 0
   REPLACED 1 HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L
   ECO AFTER SWAPS setup 5.1 ps, hold 7.5 ps, 1 slew and capacitance misses
   [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
   CELLS ADDED 13, REMOVED 610283, RESIZED 0, VT SWAPPED 40, MOVED 0
   NETS OPEN AFTER ROUTING 0
   NETS REROUTED 22
   STAGE eco                     slow setup WNS   5.1   fast hold  7.5   slew 0

The removed cells are the fill, taken out before the new cells are placed
and put back after routing. ``signoff run signoff/campion_mwpm_eco.toml -j 8
--record``, 45 minutes::

   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS campion_mwpm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +5.1 ps at SS, hold +7.5 ps at FF, clock-pin slew 42.6 ps at TT,
port skew 27.4 ps, IR 1.25% (7.85 mV on VSS), 81.55 mW at SS. The sign-off
counts 13 cells added, 40 resized (the Vt swaps) and 27 nets rerouted. The
ECO's project checks pass: no banned instance (the frozen database's one
fails the same count, as it should), 676 pins and 9 macros as frozen (the
failing cases with one swapped pin pair and one moved macro fail), SLVT
share 2.24%, scan shift through all 16 chains, and the clock check at SS
(axi_clk 18.2 ps from clk, worst port register -28.1 ps) and FF (24.3 ps).

The ECO design of r18 is signed off under its own configuration; the
frozen design of the same run is not, by 0.8 ps of slew on one pin.

Run r19
-------

Run ``r19`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit d416a70 (r18's flow with the reroute stage's slew margin at 30%)
with an empty build folder, started at 05:46, beside r18's ECO sign-off.

Its databases equal r18's up to the tree stage (``7_1_tree.odb`` has the
same hash), and differ from the clock-tree repair stage on (``7_cts.odb``),
whose figures still read alike (setup +6.7 ps, hold +2.8 ps at FF). This is
the difference that r16 and r17 showed at the same stage, and its cause is
still not found.

::

   STAGE global_route_repaired   slow setup WNS  10.6   fast hold -4.6
   REROUTE ROUTED setup 2.4 ps, hold -5.9 ps, 203 slew and capacitance misses   (first route)
   STAGE repaired                slow setup WNS  13.4   fast hold  5.1
   REROUTE NETS CHANGED 16517, ROUTED AGAIN 97901
   STAGE routed (second route)   slow setup WNS  15.3   fast hold  5.0
   SLEW SWAP 0 pins over the limit, 0 drivers swapped, 0 pins over after
   CLOCK SLEW SWAP 2 clock pins over 75 ps, 2 drivers, 2 swapped
   AXI TREE before: +26.3 ps from clk
   AXI TREE after: +23.3 ps from clk, 1 of 12 root buffers swapped
   PORT LEAVES before: worst port register -32.4 ps, axi_clk tree +23.3 ps from clk
   PORT LEAVES SWAPPED 6, refused for clock-pin slew 0, port registers 53, tree balance 0
   PORT REGISTERS 823, 20 outside 30 ps, worst -30.6 ps

With the 30% margin no pin is over the slew limit after the second route
(r18: 9, one left after the swap). The port-leaf swap, however, stopped with
20 port registers of ``corr_data``, ``ovf_data`` and ``u_assembly.entry``
30.0 to 30.6 ps early. Those registers sit on many leaves, and each swap
also moves the clock's mean, so every swap that helped one leaf made the
worst of the others 0.1 ps worse, and the rule that the worst must never
get worse refused 53 of them. Commit 6083c0b keeps a swap that leaves
fewer registers past 30 ps (or as many, and fewer past 25 ps). The swap
stage of 6083c0b on r19's ``9_reroute.odb`` in a scratch folder::

   PORT LEAVES before: worst port register -32.4 ps, 58 past 30 ps, 221 past 25 ps, axi_clk tree +25.0 ps from clk
   PORT LEAVES SWAPPED 59, refused for clock-pin slew 0, port registers 0, tree balance 0
   PORT LEAVES after: worst port register -25.2 ps, 0 past 30 ps, 3 past 25 ps, axi_clk tree +24.9 ps from clk
   CORNER slow setup WNS     15.3 TNS        0.0  hold WNS      8.6 TNS        0.0
   CORNER fast setup WNS    209.5 TNS        0.0  hold WNS      5.0 TNS        0.0

That probe's root-buffer balance swapped another of the 12 buffers than r19
did (+25.0 against +23.3 ps), because the pass took them in the order of
their database handles. The same commit takes them by name.

Sign-off of r19's frozen design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/campion_mwpm.toml -j 8 --record``, 50 minutes::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS campion_mwpm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +15.3 ps at SS, hold +5.0 ps at FF, worst slew 0.313 ns at SS (limit
0.32), clock-pin slew 42.1 ps at TT, port skew 30.6 ps (limit 50), IR 1.20%
(7.59 mV on VSS), 81.49 mW at SS, 103,260 placed cells.

Project checks: four-state reset run, reset fanout, floorplan and starting
utilization (46.1%), clock trees after the tree stage at SS and FF, SLVT
share (2.17%) and scan shift through all 16 chains pass. The clock check on
the final database fails at SS and passes at FF::

   axi_clk mean insertion minus clk mean insertion: 16.0 ps (limit 30)
   ovf      clk            211        -30.6  ovf_data\[36\]$_DFF_P_
   corr     clk            284        -32.2  corr_data\[75\]$_SDFF_PN0_
   clock_report: FAIL ovf port register ovf_data\[36\]$_DFF_P_ is -30.6 ps from its clock's mean arrival
   clock_report: FAIL corr port register corr_data\[75\]$_SDFF_PN0_ is -32.2 ps from its clock's mean arrival

These are the registers that the port-leaf swap left past 30 ps (above).

ECO of r19
~~~~~~~~~~

The ECO on r19's final database replaced the one banned instance and closed
by Vt swaps alone::

   ECO AFTER SWAPS setup 5.2 ps, hold 4.7 ps, 0 slew and capacitance misses
   CELLS ADDED 0, REMOVED 0, RESIZED 0, VT SWAPPED 39, MOVED 0
   NETS REROUTED 0

``signoff run signoff/campion_mwpm_eco.toml -j 8 --record``::

   SIGNOFF PASS campion_mwpm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +5.2 ps at SS, hold +4.7 ps at FF, worst slew 0.317 ns at SS, clock-pin
slew 42.5 ps at TT, port skew 30.2 ps, IR 1.21% (7.64 mV), 81.55 mW at SS.
The ECO checks pass (no banned instance against one in the frozen
database, 676 pins and 9 macros as frozen, SLVT share 2.21%, scan shift)
except the clock check at SS, which the ECO inherits: ``corr_data[75]``
-31.6 ps and ``ovf_data[36]`` -30.6 ps (axi_clk 14.4 ps from clk). At FF it
passes (22.9 ps).

``make signoff`` therefore ended with an error in both branches, from the
clock check alone. ``runs/signoff.csv`` holds r19's recorded figures of
both designs.
