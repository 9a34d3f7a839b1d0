Runs r12 to r14: the ECO stage routed, routing, DRC and LVS clean
==================================================================

Run ``r12`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit edea27a, with an empty build folder, on 15 cores (8 threads for the
stages, 14 for detailed routing). It ran in three pieces in the same clone,
each time after a fix that the previous piece called for; the content stamps
kept every stage whose inputs had not changed. Run ``r13`` continues r12's
clone and build folder from the ECO stage with commit 0222bd3. Run ``r14``
is a fresh clone of commit d673f31 (section at the end).

Timeline::

   12:38  r12 start       12:41  detail place     12:49  clock trees
   12:55  global route    13:10  detailed route   13:17  ECO stops (DRT-0222)
   13:31  r12 again from the tree stage, commit 4c6c9a0
   14:34  GDS stream stops on RECT                14:36  r12 from the stream, commit 6f44c15
   14:38  sign-off run    15:20  sign-off ends, project checks
   14:54  r13: copy of r12, ECO stage onward, commit 0222bd3

What the flow of edea27a adds to r11's: one tie cell for each tie pin,
a port buffer on each scan input, SLVT twins for logic on paths under 20 ps
after global-route repair and in the ECO stage, ECO repair margins of
20 ps, the ECO stage that routes the whole block again and keeps the
router's patches, and the GDS stream that adds the segment boxes of routed
runs with an explicit extension.

r12, first piece: the ECO stage stops
-------------------------------------

Synthesis gave the netlist of r11 (88,862 cells, 18,413 um2). Detail place
ended at +0.5 ps with ideal clocks. After the tree and its repair::

   PORT REGISTERS LIFTED 66
   PORT SKEW BUFFERS 416
   PORT REGISTERS 795, 39 outside 30 ps, worst +67.6 ps
   CORNER slow setup WNS    -11.8 TNS      -11.8  hold WNS     20.3 TNS        0.0
   CORNER fast setup WNS    196.6 TNS        0.0  hold WNS      3.7 TNS        0.0

The 39 late registers are ``u_assembly.entry`` bits behind the clock gate
``u_assembly.g_entry[1].g_tail.u_gate.u_icg``. The tree builder had put two
delay buffers (``delaybuf_27_clk``, ``delaybuf_28_clk``) ahead of the gate,
whose branch has two more levels of buffers below it; on the tree database
its 92 registers arrived at 504 to 513 ps against a mean of 456.3 ps. The
lifting of r11's flow moved 66 of them from their leaf buffers to the
branch's first buffer, which then drove 62 loads and was no earlier.

Global route, repair and the SLVT pass (which now works: edea27a)::

   CORNER slow setup WNS    -47.3 TNS    -1289.4  hold WNS     13.0 TNS        0.0
   SLVT SWAP round 1: 194 paths under 20 ps, 1274 cells swapped, worst setup -1.2 ps, SLVT 1787 of 102932
   CORNER slow setup WNS     -1.2 TNS       -1.2  hold WNS     19.6 TNS        0.0
   CORNER fast setup WNS    202.5 TNS        0.0  hold WNS      4.1 TNS        0.0
   PORT REGISTERS 795, 74 outside 30 ps, worst +90.2 ps

Detailed routing: 30,057, 5,516, 4,154, 62, 9, 7, 7 and 0 markers in eight
rounds, 13 min 40 s, 17.9 GB peak. On the routed database with extracted
parasitics, the ECO stage read setup -1.9 ps at SS, hold -8.1 ps at FF, 210
slew and capacitance misses and 27 port registers outside 30 ps. It lifted
59 registers; some went from the branch's first buffer onto the clock
gate's own output (an ICGx1), and the next estimate read 92 outside, worst
+178.7 ps. Repair reached +4.0 ps setup and +20.0 ps hold, and the new
route stopped::

   [ERROR DRT-0222] Pin clkbuf_3_0_0_u_assembly.g_entry\[1\].entry_clock/Y is not visited by any guide

Lifting had taken every load off that buffer, so its output net had only
its driver, and global routing gave it no guide.

Fix, commit 4c6c9a0 (``flow/route_setup.tcl``):

- a clock gate whose port registers arrive late on average is moved one
  level up the tree, past the buffer that drives it, while the mean offset
  is more than half that buffer's delay;
- a register is lifted only onto a net that a buffer drives, never onto a
  gate's output;
- a buffer left with no load is removed with its net.

On r12's tree database, as a probe::

   PORT GATE u_assembly.g_entry\[1\].g_tail.u_gate.u_icg past delaybuf_27_clk: 92 port registers +20.0 ps on average, buffer 27.3 ps
   PORT GATES LIFTED 1, buffers removed 0
   PORT REGISTERS LIFTED 13, buffers removed 0
   PORT REGISTERS 795, 0 outside 30 ps, worst +12.9 ps

(The offsets here take the worst corner against each corner's mean, so they
differ from the slow-corner arrivals above.)

r12, second piece: from the tree to the GDS
-------------------------------------------

======================================= ============= =============
Stage                                   r12, 1st      r12, 2nd
======================================= ============= =============
Clock trees, setup WNS at SS            -11.8 ps      -11.8 ps
Clock trees, hold WNS at FF             +3.7 ps       +3.7 ps
Clock trees, port registers outside     39 (+67.6)    0 (+16.1)
Global route before repair, setup       -47.3 ps      -47.9 ps
SLVT pass: paths, cells                 194, 1,274    281, 1,465
Global route after repair, setup        -1.2 ps       -0.7 ps
Global route after repair, hold at FF   +4.1 ps       +7.6 ps
Global route, overflow                  0             0
Global route, port registers outside    74 (+90.2)    0 (+16.3)
SLVT share after global route           1.7%          2.0%
======================================= ============= =============

Detailed routing: 30,447, 5,308, 4,237, 97, 8, 8 and 0 markers in seven
rounds, 13 min 45 s, 18.2 GB peak, no antenna violation.

The ECO stage, on the routed database with extracted parasitics::

   CORNER slow setup WNS    -31.8 TNS      -71.2  hold WNS      3.9 TNS        0.0
   CORNER fast setup WNS    213.1 TNS        0.0  hold WNS     -4.6 TNS      -18.8
   PORT REGISTERS 795, 0 outside 30 ps, worst -18.8 ps
   ECO ROUTED setup -31.754821121819656 ps, hold -4.64814300019559 ps, 228 slew and capacitance misses

Repair: 125 buffers on 82 nets for slew, one buffer and one Vt change for
setup, 87 hold buffers, then +12.6 ps setup at SS and +20.0 ps hold at FF.
16,127 nets had changed pins and all 97,940 signal nets were routed again:
30,080, 5,486, 4,206, 81, 5, 4, 4 and 0 markers, 13 min 57 s, 22.0 GB
peak, no antenna violation. Stage time 21.2 minutes.

The final stage (fill, extraction, one SPEF read for each corner)::

   CORNER slow setup WNS    -31.4 TNS      -31.4  hold WNS     11.2 TNS        0.0
   CORNER fast setup WNS    200.8 TNS        0.0  hold WNS     10.7 TNS        0.0
   PORT REGISTERS 795, 0 outside 30 ps, worst +22.4 ps

The GDS stream then stopped::

   unexpected token 'RECT' in a routed path

The database now keeps the router's patches, which the DEF writes as
``NEW M3 ( 74421 60492 ) RECT ( -9 -20 9 0 )``, and the parser that adds
the segment boxes (commit 0370295) knew no RECT. Commit 6f44c15 passes over
them (KLayout's reader draws them itself), and the stream went on::

   runs with an explicit extension: 12612, segment boxes added: 12612

r12's sign-off
--------------

``signoff run signoff/campion_mwpm.toml -j 8 --record``, 42 minutes::

   SIGNOFF FAIL campion_mwpm (not signed off): 21 passed; failed: routing, drc, lvs, clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

========== ======= ===============================================================
Check      Verdict r12 figure
========== ======= ===============================================================
routing    fail    only on its pending row: ``nothing fails under the pending
                   row campion_mwpm:routing: remove the row`` (r11: 43,412
                   markers)
drc        fail    only on its pending row; no judged marker on the 116
                   windows (r11: 36,002); 57,607 markers in 17 rules that stock
                   blocks break too are not judged
lvs        fail    only on its pending row; no short, no open, no shape missing
                   from the GDS (r11: six M2 shapes)
clocks     fail    port skew 50.05 ps at SS (limit 50) on
                   ``u_enumerator.slot_set[191]``, 1 of 732 port registers;
                   clock slew 45.2 ps, clock skew 109.3 ps
slack      open    setup -31.4 ps at SS, 1 of 21,769 endpoints
                   (``u_gather.address_bank[3]`` to ``u_gather.read_row_q[27]``),
                   +141.7 ps at TT, +200.9 ps at FF; hold +11.2, +13.7 and
                   +10.7 ps at SS, TT and FF in func and in shift
electrical open    113 pins over the slew limit at SS (worst 0.412 ns, limit
                   0.32 ns), none at TT or FF; one pin at 24.96 fF (limit
                   23.04 fF) at every corner
ir         pass    1.43% (8.98 mV) on VDD at bank 3, 0.94% on VSS
power      pass    81.34 mW at SS on the workload run, 73.39 mW in the macros
goals      pass    9.03 cycles a problem, 44 cycles latency
========== ======= ===============================================================

The routing, DRC and LVS rows are removed. Hold now passes at every corner
in both modes with the flow's SDC leaving ``scan_en`` free, and the scan
shift passes (below), so review finding R5 is closed by r12.

The slack miss: the second route left an AND3x1 (``_127441_``) driving
12.7 fF with a slew of 144 ps, and the OA211 after it took 113.9 ps; the
path had +12.6 ps or more after the ECO repair. The slew misses are nets
that the second route made longer than repair had estimated.

The clock miss: signoff counts the scan ports among the ports, so the first
flop of scan chain 12 is a port register; the flow's balance (and the
project's clock check) counted only the ``prob``, ``ovf``, ``corr`` and
``s_axi`` ports. Commit d673f31 adds the scan ports to both. The project's
clock check with its new scan group fails on r12's final database, as it
should::

   scan     axi_clk,clk        32        -51.7  u_enumerator.slot_set\[191\]$_SDFF_PN0_
   clock_report: FAIL scan port register u_enumerator.slot_set\[191\]$_SDFF_PN0_ is -51.7 ps from its clock's mean arrival

On r12's tree database the balance with the scan ports covers 822
registers, lifts the one gate above and 22 registers, and leaves 0 outside
30 ps (worst -18.2 ps); a gate moves only where port registers are at least
half of what it clocks. No full run has used it yet, apart from r14.

The project's checks on r12 (``make checks``)::

   XCHECK 216 samples of 9 outputs, 0 unknown
   XCHECK PASS
   slvt_share: PASS SLVT share 1.97% (limit 28%)
   SCAN PASS 16 chains, 1392 shift cycles
   clock_report: PASS (port registers within 30 ps, trees within 30 ps)

On the final database at SS with its SPEF, ``clk`` has 10,390 sinks and
2,902 buffers, mean insertion 482.9 ps (420.9 to 558.4); ``axi_clk`` 93
sinks, mean 493.7 ps, 10.8 ps from the core tree's.

r13: slew margins and a post-route Vt swap
------------------------------------------

Commit 0222bd3 gives the ECO stage's ``repair_design`` margins of 20% on
slew and capacitance, and adds a stage after it (``flow/eco_swap.tcl``)
that gives SLVT twins to logic on paths under 10 ps and to the drivers of
nets over the slew limit. The twins have the same footprint and pins, so no
wire changes. The stage finds the swaps on extracted parasitics in one
session and makes them on the routed database in a second, since extraction
drops the router's patches. As a probe on r12's ECO database it took setup
from -31.4 ps to +1.5 ps with 54 cells, left hold as it was, and took the
slew misses from 113 to 82 pins.

r13 is a copy of r12's clone and build folder, moved to commit 0222bd3 and
run with ``make signoff SIGNOFF_ARGS=--record``; the stamps reran the ECO
stage and everything after it. Before its sign-off run the clone moved on
to commit 2f5c4f9, which changes only ``signoff/pending``.

ECO stage: the same routed database as r12 (-31.8 ps, -4.6 ps, 228
misses). Repair with the margins: 360 slew and 5 capacitance violations,
486 buffers on 303 nets, one setup buffer, 90 hold buffers; +12.6 ps setup
and +20.0 ps hold before routing. 16,127 nets changed, 97,940 routed again:
30,663, 5,186, 4,003, 54, 6, 6 and 0 markers, 17 min 27 s, 23.0 GB peak,
stage time 27.3 minutes.

Swap stage::

   CORNER slow setup WNS      2.9 TNS        0.0  hold WNS     10.5 TNS        0.0
   CORNER fast setup WNS    205.5 TNS        0.0  hold WNS      8.1 TNS        0.0
   SLVT SWAP round 1: 3 paths under 10 ps, 30 cells swapped, worst setup 7.1 ps, SLVT 2043 of 107780
   SLEW SWAP 38 pins over the limit, 9 drivers swapped, 16 pins over after
   HOLD REVERTED 0
   CORNER slow setup WNS      7.1 TNS        0.0  hold WNS     10.5 TNS        0.0
   SWAPS 39

Final stage::

   CORNER slow setup WNS      7.1 TNS        0.0  hold WNS     10.5 TNS        0.0
   CORNER fast setup WNS    205.5 TNS        0.0  hold WNS      8.1 TNS        0.0
   PORT REGISTERS 795, 0 outside 30 ps, worst +24.2 ps

r13's sign-off run, 45 minutes::

   SIGNOFF FAIL campion_mwpm (not signed off): 24 passed; failed: slack, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The slack and clocks checks fail only on their pending rows (``nothing
fails under the pending row``), which r12 had needed; both rows are
removed. Every other check passes but electrical.

========== ======= ===============================================================
Check      Verdict r13 figure
========== ======= ===============================================================
slack      pass    setup +7.0 ps at SS (``prob_valid`` to the enable of
                   ``u_input_queue.u_input_gate.u_icg``), +150.6 ps at TT,
                   +205.5 ps at FF; hold +10.5, +11.5 and +8.1 ps at SS, TT
                   and FF, in func and in shift
clocks     pass    port skew 48.9 ps at SS (limit 50), again on
                   ``u_enumerator.slot_set[191]``, the first flop of scan chain
                   12; clock slew 42.1 ps at TT (limit 60)
electrical open    16 pins over the slew limit at SS (worst 0.353 ns on
                   ``input465/A``, limit 0.32 ns), none at TT or FF; no
                   capacitance miss
routing    pass    0 opens of 103,043 signal nets, 0 shorts, 0 rule violations
drc        pass    no judged marker on 116 of 576 windows; 0 database shapes
                   missing from the GDS
lvs        pass    no short, no open, all 678 port labels
ir         pass    1.43% (8.98 mV) on VDD, 0.94% (5.91 mV) on VSS
power      pass    81.36 mW at SS on the workload run, 73.39 mW in the macros,
                   2.18 mW leakage
goals      pass    9.03 cycles a problem (limit 12), 44 cycles latency (limit 50)
========== ======= ===============================================================

Of the 16 slew misses, four are the inputs of port buffers
(``input459``, ``input463``, ``input465``, ``input467``), which a port
drives and no swap can change; three are register outputs (``QN``) and
two the scan inputs on those nets, which the swap stage leaves at their Vt
since it does not swap registers; the other seven are inputs of logic and
hold cells, whose drivers were not looked at one by one.

The project's checks on r13 (``make checks``)::

   XCHECK PASS
   slvt_share: PASS SLVT share 2.00% (limit 28%)
   SCAN PASS 16 chains, 1392 shift cycles
   clock_report: PASS (port registers within 30 ps, trees within 30 ps)
   check_floorplan: PASS
   RESET_FANOUT PASS

On the final database at SS with its SPEF::

   clock     sinks buffers    min ps   mean ps    max ps  skew ps  max load
   clk       10390    2902     418.8     480.5     557.5    138.6        25
   axi_clk      93      37     479.9     495.1     499.9     20.0        15
   axi_clk mean insertion minus clk mean insertion: 14.6 ps (limit 30)

That check still counts only the ``prob``, ``ovf``, ``corr`` and ``s_axi``
ports in r13, whose clone predates commit d673f31.

Pictures and review finding R10
-------------------------------

``make congestion-map layout-picture-final`` in r13's clone, after its
sign-off run, gave ``doc/congestion.png`` and ``doc/layout.png``::

   tiles outside macros and notch 103622, at or above 100% 466, worst 100.0% at (  14.0,  151.3) um
   channel banks 0 and 1 x   18.9 to   35.0, y  187.9 to  229.9 um, tiles 2044, mean  44.7%, worst  80.0% at (  24.2,  194.7) um
   channel banks 2 and 3 x   81.5 to   97.7, y  187.9 to  229.9 um, tiles 2044, mean  55.5%, worst  83.3% at (  84.6,  192.4) um
   channel banks 4 and 5 x  198.2 to  214.4, y   71.3 to  113.3 um, tiles 2072, mean  52.2%, worst  91.2% at ( 200.9,   71.5) um
   channel banks 6 and 7 x  198.2 to  214.4, y    3.2 to   45.2 um, tiles 2044, mean  67.6%, worst  94.4% at ( 203.8,   42.5) um

No channel gcell reaches 100%, as in r11, and the block routed with no
marker in the sign-off check, so review finding R10 stays closed.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of commit 2f5c4f9 passed
(exit 0) in 13 minutes, beside r13's sign-off run.

CI passed again on a fresh clone of commit ee9742b (exit 0), beside r14.

r14: a fresh clone with the scan ports balanced
-----------------------------------------------

Run ``r14`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit d673f31 with an empty build folder, started at 15:35 beside r13's
sign-off run and CI, so its stages ran slower than r12's. Before its
sign-off run the clone moved on to commit c87283c, which changes only
documents, records and ``signoff/pending``. Synthesis and placement gave
r12's figures (+0.5 ps at detail place).

After the tree and its repair::

   PORT GATE u_assembly.g_entry\[1\].g_tail.u_gate.u_icg past delaybuf_27_clk: 92 port registers +20.0 ps on average, buffer 27.3 ps
   PORT GATES LIFTED 1, buffers removed 0
   PORT REGISTERS LIFTED 22, buffers removed 0
   PORT SKEW BUFFERS 423
   CORNER slow setup WNS    -11.8 TNS      -11.8  hold WNS     20.3 TNS        0.0
   CORNER fast setup WNS    190.7 TNS        0.0  hold WNS      3.7 TNS        0.0
   PORT REGISTERS 822, 0 outside 30 ps, worst -20.8 ps

Global route: -61.8 ps before repair; the SLVT pass swapped 1,532 cells on
285 paths; -1.1 ps at SS and -1.8 ps hold at FF after repair, no overflow,
822 port registers within 30 ps (worst -21.6 ps). Detailed routing: 30,459,
5,312, 4,155, 94, 5, 3, 3 and 0 markers, 18 min 33 s, 18.2 GB peak.

ECO stage: on the routed database -9.0 ps setup at SS, -3.8 ps hold at FF,
258 slew and capacitance misses; repair with the margins put 513 buffers on
321 nets for slew, 4 for setup and 237 for hold (+7.4 ps and +20.0 ps
before routing); 16,071 nets changed and 97,950 were routed again: 29,660,
5,269, 4,016, 114, 2 and 0 markers, 22 min 16 s, 21.8 GB peak.

Swap stage::

   CORNER slow setup WNS    -52.7 TNS     -110.9  hold WNS     20.3 TNS        0.0
   CORNER fast setup WNS    204.5 TNS        0.0  hold WNS      6.5 TNS        0.0
   SLVT SWAP round 1: 11 paths under 10 ps, 102 cells swapped, worst setup 12.1 ps, SLVT 2159 of 107816
   SLEW SWAP 9 pins over the limit, 3 drivers swapped, 3 pins over after
   HOLD REVERTED 0
   CORNER slow setup WNS     12.1 TNS        0.0  hold WNS     20.3 TNS        0.0
   SWAPS 105

The second route took the worst path from +7.4 ps to -52.7 ps here, and
the swap stage brought it back to +12.1 ps with 102 cells and no wire
changed.
r14's sign-off run, 44 minutes::

   SIGNOFF OPEN campion_mwpm (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

========== ======= ===============================================================
Check      Verdict r14 figure
========== ======= ===============================================================
slack      pass    setup +12.3 ps at SS (``corr_ready`` to the enable of
                   ``u_assembly.g_entry[1].g_tail.u_gate.u_icg``), +148.3 ps at
                   TT, +204.7 ps at FF; hold +20.3, +16.2 and +6.5 ps at SS, TT
                   and FF, in func and in shift
clocks     pass    port skew 24.2 ps at SS (limit 50; r13: 48.9 ps on the first
                   flop of scan chain 12), 0 of 732 port registers over; clock
                   slew 41.4 ps at TT (limit 60)
electrical open    3 pins over the slew limit at SS: ``_135303_/A`` 0.404 ns,
                   the scan input of ``u_gather.address_row[49]`` 0.378 ns and
                   the output of register ``u_gather.pair_leader[32]`` 0.378 ns
                   (limit 0.32 ns); none at TT or FF, no capacitance miss
routing    pass    0 opens of 103,079 signal nets, 0 shorts, 0 rule violations
drc        pass    no judged marker on the sampled windows
lvs        pass    no short, no open, no missing shape
ir         pass    1.43% (8.98 mV) on VDD, 0.94% (5.92 mV) on VSS
power      pass    81.37 mW at SS on the workload run, 73.39 mW in the macros,
                   2.19 mW leakage
goals      pass    9.03 cycles a problem, 44 cycles latency
========== ======= ===============================================================

The electrical row carries r14's figure. The post-route swap leaves
registers at their Vt, so a register output over the limit stays; whether
the three pins share one net was not looked at.
The project's checks on r14 (``make checks``) all pass::

   XCHECK PASS
   slvt_share: PASS SLVT share 2.10% (limit 28%)
   SCAN PASS 16 chains, 1392 shift cycles
   clock_report: PASS (port registers within 30 ps, trees within 30 ps)
   check_floorplan: PASS
   RESET_FANOUT PASS

On the final database at SS with its SPEF::

   clk       10390    2909     430.0     495.1     568.2    138.2        25
   axi_clk      93      37     476.0     491.5     496.7     20.6        15
   axi_clk mean insertion minus clk mean insertion: -3.6 ps (limit 30)
   scan     axi_clk,clk        32        +22.4  u_gather.read_row_q\[56\]$_DFF_P_

``make congestion-map layout-picture-final`` in r14's clone, after its
checks, gave ``doc/congestion.png`` and ``doc/layout.png``::

   tiles outside macros and notch 103622, at or above 100% 486, worst 100.0% at (  14.0,  151.3) um
   channel banks 0 and 1 x   18.9 to   35.0, y  187.9 to  229.9 um, tiles 2044, mean  44.6%, worst  80.0% at (  24.2,  194.7) um
   channel banks 2 and 3 x   81.5 to   97.7, y  187.9 to  229.9 um, tiles 2044, mean  55.4%, worst  86.1% at (  94.9,  188.9) um
   channel banks 4 and 5 x  198.2 to  214.4, y   71.3 to  113.3 um, tiles 2072, mean  52.3%, worst  91.4% at ( 204.9,   72.1) um
   channel banks 6 and 7 x  198.2 to  214.4, y    3.2 to   45.2 um, tiles 2044, mean  68.6%, worst  97.3% at ( 200.3,   44.7) um

No channel gcell reaches 100%, so review finding R10 stays closed; the
opening of the channel between banks 6 and 7 is the nearest (97.3%).
