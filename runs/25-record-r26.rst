Run r26: the record run of release 1.0.3
=========================================

Run ``r26`` is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r26`` in a
fresh clone of commit e11649d with an empty build folder and the locked
limits beside the clone, on a newly set-up machine, started at 14:48 and
ended at 18:33 (3 h 44 min). That commit builds release 1.0.3's flow:
the clock input buffer beside the ``clk`` pin is on by default, a last
repair stage on the routed database (``flow/last_repair.tcl``, database
``9_repair.odb``) follows the Vt swaps, and power and static IR are judged
on the decoding window of the workload run. The run renewed
``runs/signoff.csv``.

Result
------

::

   SIGNOFF PASS campion_mwpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS campion_mwpm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record item is not applicable in a record run, which writes the
figures that later runs are compared with. The lock was compared and
passed on both designs. Every project check passed on both designs:
four-state reset run, reset fanout, floorplan, clock checks at SS and FF,
SLVT share (2.37% frozen, 2.38% ECO), scan shift through 16 chains, the
abstract check on both abstracts and its failing case on the square
abstract, and for the ECO the banned-cell, macro and pin checks with their
failing cases. The model check passed on every
port of both designs at SS, TT and FF, and its failing case (one arc moved
by 50 ps) failed on the moved arc alone. ``make signoff`` ended without an
error.

After the record was committed (f98f84d), ``signoff run --release`` on
r26's build, with r26's record and each design in its own ``--out``, gave::

   SIGNOFF PASS campion_mwpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS campion_mwpm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record item passing (21 of 21 on each design). This is a check
of the release bars on r26's databases, not the release run, which builds
from a fresh clone of the release commit.

Flow
----

Worst slack in ps, setup at SS and hold at SS and FF, by stage (the
estimates before the first route, extraction after it):

========================= ========= ============= ========= =============
Stage                     r25 setup r25 hold      r26 setup r26 hold
========================= ========= ============= ========= =============
Tree, repaired            -4.3      +17.3 / +7.6  -4.3      +17.3 / +7.6
Global route, repaired    +7.4      +9.0 / +4.8   +7.4      +9.0 / +4.8
Routed                    +20.1     +10.2 / +1.0  +20.1     +10.2 / +1.0
Reroute, repaired         +21.6     +10.2 / +5.9  +21.6     +10.2 / +5.9
Swapped                   +13.0     +1.3 / -0.3   +13.0     +1.3 / -0.3
Last repair               none      none          +13.0     +26.8 / +6.9
Final                     +13.0     +1.3 / -0.3   +13.0     +26.8 / +6.9
========================= ========= ============= ========= =============

Up to the swaps r26 repeats r25, whose commit had the same flow with the
buffer on and no last repair. The last repair stage read the swapped
database's extraction as sign-off does: setup +12.97 ps at SS, hold
-0.34 ps at FF on one endpoint, and one slew miss. It added 7 buffers
(6 on the slew miss's net and one hold buffer), resized one cell, changed
14 nets, removed the wires of 7, and routed them again with no open net
and no router violation. The full second route of the reroute stage stays:
in r26, as in r25, the first route left 224 slew and capacitance misses
(586 slew and 4 capacitance violations by the repair's margins), and
their repair inserted 738 buffers and 1,205 hold buffers and changed
16,662 nets, where incremental routing has served 14 to 20.

Frozen design
-------------

========================================= ===================================
Figure                                    r26
========================================= ===================================
Setup WNS, func                           SS +12.97 ps, TT +151.6 ps, FF +214.1 ps
Hold WNS, func                            SS +27.05 ps, TT +19.9 ps, FF +6.87 ps
Worst setup path at SS                    ``u_gather.u_scheduler.pending[7]``
                                          to ``pending[44]``
Slew, worst pin at SS                     0.3025 ns (``output603/Y``), none over
Port skew at SS                           25.0 ps, 0 of 733 port registers over
Clock-pin slew at TT                      40.2 ps
Mean insertion at SS, ``clk``/``axi_clk`` 416.4 / 440.1 ps (sign-off)
Power at SS, decoding window              89.37 mW (macros 73.49, standard
                                          cells 15.88, of which leakage 2.10
                                          and clock 5.09)
Static IR drop                            VDD 1.114% (7.02 mV at bank 5),
                                          VSS 1.329% (8.37 mV at
                                          ``delaybuf_4_clk``)
Placed cells, standard-cell area          103,210; 14,133 um2
Wire length                               936,345 um, no DRC marker, no
                                          router violation
========================================= ===================================

ECO design
----------

The ECO replaced the two banned instances (``HB4xp67_ASAP7_75t_SL`` by its
LVT twin), swapped 12 cells' Vt, and found no slew, capacitance or hold
miss under the updated extraction, so it added no buffer and routed no net
again. Its sign-off gave setup +8.17 ps at SS, hold +6.21 ps at FF,
worst slew 0.3186 ns at SS, power 89.56 mW and static drop 1.114% on VDD
and 1.341% on VSS.

Clocks
------

The clock tree stage put ``axi_clk`` 13.3 ps after ``clk`` at SS on
placement estimates: each balance buffer (``BUFx4_ASAP7_75t_L``) moved it
by about 24 ps, where ``AXI_BALANCE_STEP`` assumes 16, so the loop stopped
one buffer past the point at 10.8 ps ahead. On the final database the
project's clock check reads ``axi_clk`` 22.6 ps after ``clk`` at SS and
6.8 ps at FF (ECO 21.9 and 6.6 ps), within the limit of 30 ps; release
1.0.2 had 1.7 ps at SS.

Models
------

The ``clk`` pin of every model takes 1.49 fF. Largest port difference of
the model check, model against flat timing:

========= ============================ ============================ =========
Corner    Frozen design                ECO design                   Tolerance
========= ============================ ============================ =========
SS        +2.58 ps (``corr`` group)    +3.00 ps (``corr`` group)    6 ps
TT        +1.89 ps (``corr`` group)    +1.89 ps (``corr`` group)    4 ps
FF        +1.23 ps (``corr`` group)    +1.22 ps (``corr`` group)    4 ps
========= ============================ ============================ =========

``scan_in[15]`` and ``scan_out[15]``, which failed in release 1.0.2, lie
in the ``scan`` group, whose largest difference at SS is 1.70 ps. The
clock driver report (``make clock-driver-report``), model arrival less
flat arrival at four ``clk``-launched outputs of the frozen design:

=============== =============== ===============
Driver on clk   SS              FF
=============== =============== ===============
BUFx2           0.09 to 0.26 ps 0.10 to 0.16 ps
BUFx4           0.37 to 0.53 ps 0.16 to 0.22 ps
BUFx12          1.34 to 1.52 ps 0.51 to 0.57 ps
=============== =============== ===============

against 7.0 to 24.3 ps at SS and 6.8 to 9.9 ps at FF on release 1.0.2's
databases (r24).

Worst paths
-----------

From ``make worst-paths`` (``build/reports/worst_paths.rst``), frozen
design, func mode: the worst setup path at SS is
``u_gather.u_scheduler.pending[7]`` to ``pending[44]``, +13.0 ps with
-78.6 ps of skew (labelled "clock skew 78.6 ps"), the scheduler path of
the record of the clock skew on the scheduler's worst paths
(``24-clock-skew-scheduler.rst``). The worst hold path at FF is
``u_gather.bank_word[269]`` to ``bank_word_late[269]``, +6.9 ps with
+51.0 ps of skew. The release run's record lists the five worst of each
kind per mode and design.

Power window
------------

The bench's workload run printed the decoding window from 36,747.5 ns to
40,388.5 ns, 3,641 cycles, with its middle at 38,568.0 ns; these are now
recorded figures. ``make power-half-window`` ran the power check again on
the first half (1,820.5 ns): standard cells 15.945 mW against 15.880 mW
on the whole window (+0.41%), so the window is long enough for a steady
figure. The banks were read 0.31 to 0.32 times a cycle and the queue 0.11
times (``doc/sram_power.rst``, regenerated from this run), against 0.028
and 0.010 over the whole workload run in release 1.0.2.

Final databases and GDS
-----------------------

::

   543ca584d3f1a980505e36fda06bb6141e0ab58169345aa0f3005a0bb1e8b06a  campion_mwpm/6_final.odb
   18e8f6fb7b991425ac11cab74cefb978882956da6544017cca5a87f02087ac5d  campion_mwpm/6_final.gds
   eb3cd185471e26a75f712ce49f1692cad5bcce07302c2d807abb9f32126fec19  campion_mwpm_eco/6_final.odb
   95a87718f958696bd386a55be2039ec26cae57d4c58775565255699f3419ae69  campion_mwpm_eco/6_final.gds

The release run of release 1.0.3 is compared with these by
``scripts/compare_builds.sh``.
