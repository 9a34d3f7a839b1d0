Kit-update ECO
==============

The late kit update bans ``XOR2xp5`` and ``XNOR2xp5`` in every Vt and every
SLVT cell below x1, and raises the wire capacitance of M2 to M4 by 10%.
``make eco-all`` takes the frozen routed database through it
(``flow/kit.mk``, ``eco/``). This record covers the trial on the final
database of r16, run from the project folder with ``make eco-kit eco-checks
FROZEN_ODB=<copy of r16's 6_final.odb>`` at commit a30d255, with a trial
sign-off run of the ECO, and the ECO of the release run.

The update
----------

``eco/kit_update.py`` reads the installed kit at build time::

   835 cells in 88 Liberty files
   BANNED 67 cells: A2O1A1Ixp33_ASAP7_75t_SL ... XOR2xp5_ASAP7_75t_SL XOR2xp5_ASAP7_75t_SRAM
   REPLACEMENTS 67
   RULES M2 (metal 2): 244 entries, coupling and fringe x1.1
   RULES M3 (metal 3): 304 entries, coupling and fringe x1.1
   RULES M4 (metal 4): 340 entries, coupling and fringe x1.1
   ESTIMATE kit_cap_scale {M2 1.1 M3 1.1 M4 1.1}

An SLVT cell below x1 takes its LVT twin, which has the same footprint and
pins, and an XOR2 or XNOR2 takes the x1 cell of its Vt. The frozen database
of r16, extracted with the kit's rules and with the updated ones
(``make kit-net-cap``, ``eco/net_cap_compare.py``)::

   Net                                         M2-M4  M5-M7  length um  C before fF  C after fF  ratio
   s_axi_wdata[10]                             100.0%   0.0%      151.7       15.970      17.673  1.107
   scan_out_1                                    0.0% 100.0%      134.0       25.596      26.273  1.026
   M2 to M4 only: 6940 nets, C after over before 1.100
   M5 to M7 mostly: 1899 nets, C after over before 1.007

The M5 to M7 net rises by 2.6%, from its pin stubs on M2 to M4 and its
coupling to wires there.

Trial on r16's final database
-----------------------------

The frozen database under the updated rules (``make eco-kit``)::

   STAGE frozen
   CORNER slow setup WNS     -1.3 TNS       -1.3  hold WNS     18.9 TNS        0.0
   CORNER fast setup WNS    187.6 TNS        0.0  hold WNS      2.1 TNS        0.0
   ELECTRICAL frozen slew 5, capacitance 0
   REPLACED 2 HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L
   SLVT SWAP round 1: 2 paths under 5 ps, 17 cells swapped, worst setup 6.2 ps
   SLEW SWAP 5 pins over the limit, 2 drivers swapped, 0 pins over after
   HOLD REVERTED 0
   CELLS ADDED 0, REMOVED 0, RESIZED 0, VT SWAPPED 21, MOVED 0
   NETS REROUTED 0
   STAGE eco
   CORNER slow setup WNS      6.2 TNS        0.0  hold WNS     18.9 TNS        0.0
   CORNER fast setup WNS    187.6 TNS        0.0  hold WNS      2.1 TNS        0.0
   ELECTRICAL eco slew 0, capacitance 0

The worst path under the update runs from a ``check_b`` register of the
gather through three buffers and an AND5 chain to ``u_gather.fold_bound[11]``
(-1.3 ps). The two banned instances are hold buffers that the SLVT pass at
global route had given their SLVT twin. Every change is a Vt swap, so no
cell moved and no wire changed, and the extraction of the ECO database
equals the updated extraction of the frozen one on every net.

The project's checks on the ECO (``make eco-checks``)::

   BANNED INSTANCES 0 of 717960 in build/campion_mwpm_eco/6_final.odb
   BANNED INSTANCES 2 of 717960 in .../6_final.odb          (frozen database, must fail: it does)
   compare_macros: PASS, 9 macros as frozen
   compare_macros: 1 of 9 macros differ                     (bank 0 moved by one site, must fail: it does)
   pin_table: PASS, 676 pins equal
   pin_table: 2 of 676 pins differ                          (prob_data[0] and [1] exchanged, must fail: it does)
   slvt_share: PASS SLVT share 2.80% (limit 28%)
   SCAN PASS 16 chains, 1392 shift cycles
   clock_report: PASS (port registers within 30 ps, trees within 30 ps)   at SS and at FF

The counts of instances include fill and tap cells.

What failed on the way
----------------------

- The first trial on r16's first route (``9_drt.odb``, 282 slew misses under
  the update) left 57 pins after the swaps. Buffering them took hold at FF
  from +0.4 ps to -8.6 ps, because hold had been read before that repair.
  Hold is now read again after the other repairs. The incremental route of
  that trial (120 new buffers) was killed by the kernel at 40% of its first
  round, when it and the reroute stage of r16 together passed the 47 GB of
  the machine (about 20 GB each). The ECO router now takes 6 threads. In
  ``make signoff`` it can run only beside the frozen design's sign-off run,
  never beside another detailed route.
- The first sign-off configuration of the ECO gave its corners a Liberty
  without the banned cells. The frozen check then could not read the two
  banned hold buffers of the start database and failed its logic item
  (``55 changes: hold6758 (removed), hold7140 (removed), ...``). The corners
  keep the kit's Liberty now, and the frozen check passes (5 of 5, 192 s).

Trial sign-off of the ECO
-------------------------

``signoff run signoff/campion_mwpm_eco.toml -j 4`` on the trial database,
with the first configuration, about 45 minutes::

   FAIL  frozen       4 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.516 ps (at most 60), u_gather.served_step_1[39]$_DFF_P_/CLK; 1 of 10474 pins over

Every other check that ran passed. The frozen miss is the configuration's
(above). The clock miss is the one of r16's frozen design (60.07 ps there),
0.45 ps worse under the update, and the frozen flow's post-route swap now
removes it (run record of r15 and r16).

Release run
-----------

The ECO of the release run r17 swapped 63 cells, replaced the 2 banned
hold buffers, added 11 slew buffers on two AXI inputs, routed 20 nets
again, and left 11 of them open and hold at FF at -6.5 ps. Its figures and
sign-off are in the release record (run r17).
