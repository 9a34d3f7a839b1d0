Run r11: the first detailed route to zero markers, and a full sign-off run
==========================================================================

Run ``r11`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit d8e6a8b, with an empty build folder: synthesis of the frozen RTL
(commit b531e59), the flow of r9 with the clock trunks' double-width rule
off (r10), detailed routing in a script of its own, and the ECO stage with a
second detailed route when the first stops. The clone was made at commit
9c31de0 and moved on to d8e6a8b during synthesis; the only file that
changed, ``flow/eco.tcl``, is read two hours later by the ECO stage.

Timeline, on 15 cores (8 threads for placement and the tree, 14 for
detailed routing)::

   18:46  start         18:56  detail place    19:15  clock trees done
   19:25  global route  20:10  detailed route  20:26  ECO stage stops

The ECO stage stopped (see below), and ``make signoff ECO_REPAIR=0
SIGNOFF_ARGS=--record`` went on in the same clone at 20:47: the content
stamps kept every stage up to the routed database, the ECO stage passed it
on unchanged, and fill, the GDS, the hand-off views, the sign-off run
(22:12) and the project's checks followed.

Repeat of r9
------------

Synthesis gave the netlist of r9 to the byte. Global placement did not
repeat exactly at the same 8 threads: its log reads the same, but the
databases differ, and legalization ends at 785,186.8 um of wire against
785,160.3 um in r9. Everything after placement is therefore a new run,
with figures close to r9's:

================================ ============ ============
Stage                            r9           r11
================================ ============ ============
Detail place, WNS (ideal)        +0.9 ps      +0.9 ps
Clock trees, setup WNS at SS     -42.7 ps     -42.7 ps
Clock trees, hold WNS at FF      +5.8 ps      +5.8 ps
Global route, setup WNS at SS    -32.5 ps     -21.3 ps
Global route, setup TNS at SS    -91.8 ps     -86.7 ps
Global route, hold WNS at FF     +4.3 ps      -3.6 ps
Global route, overflow           0            0
Global route, wire               1,127 mm     1,127 mm
Port registers, worst offset     +20.1 ps     -20.2 ps
================================ ============ ============

r9 carried the trunk rule; r11 has none, like r10. The hold repair after
global route left -3.6 ps at FF (3 endpoints, -3.8 ps in all).

Detailed route
--------------

Six rounds, 39 minutes, a peak of 18.0 GB, and no marker left::

   [INFO DRT-0199]   Number of violations = 30569.
   [INFO DRT-0199]   Number of violations = 5640.
   [INFO DRT-0199]   Number of violations = 4230.
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:42:45, elapsed time = 00:39:07, memory = 15452.91 (MB), peak = 18024.47 (MB)
   [INFO ANT-0002] Found 0 net violations.

================ ======== ======== ======== ======== ======== ========
Round            0        1        2        3        4        5
================ ======== ======== ======== ======== ======== ========
Markers          30,569   5,640    4,230    106      3        0
Minutes          12.2     13.5     9.5      3.5      0.4      0.1
================ ======== ======== ======== ======== ======== ========

The marker reports of rounds 1 to 3 show the same mix as r10: after
round 1, 2,271 M2 end-of-line keep-out and 692 M3 spacing markers, 656 of
those within 0.54 um of an M5 strap. Round 3 took them to 106 (45 of them
M2 end-of-line keep-out), and rounds 4 and 5 to 3 and 0.

The ECO stage
-------------

On the routed database, with extracted parasitics, before repair::

   CORNER slow setup WNS    -38.3 TNS     -436.5  hold WNS      3.6 TNS        0.0
   CORNER fast setup WNS    182.3 TNS        0.0  hold WNS     -6.1 TNS      -13.7
   PORT REGISTERS 795, 0 outside 30 ps, worst -21.4 ps
   ECO ROUTED setup -38.3331146136142 ps, hold -6.099176743603099 ps, 288 slew and capacitance misses

Repair of slew and capacitance went through (125 buffers on 84 nets), and
setup repair stopped in its first move::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 80 GRT-0703

The stage had started the incremental global router
(``global_route -start_incremental``) after routing the block globally
once more. A copy of the routed database then served two trials of the
stage, on 6 and 7 threads while the sign-off run used the rest:

- Repair with no global routes in memory runs through: 125 buffers for
  slew, setup from -38.3 ps to -29.1 ps (5 endpoints left, the worst at the
  enable of the clock gate ``u_assembly.g_entry[2].g_tail.u_gate.u_icg``),
  205 hold buffers, 201.8 um of total displacement in legalization, 1,140
  nets with changed pins.
- Wires removed from those 1,140 nets only, a new global route, and
  detailed routing: the router made track assignments for every net and
  had 1,667,949 markers at 30% of its first round, since every net had a
  guide while 96,680 still had their wires. It was stopped.
- Every signal wire removed (97,820 nets), a new global route and a full
  detailed route: see the section ECO trial below.

``flow/eco.tcl`` now repairs without the incremental router and routes the
whole block again after the repair.

Sign-off
--------

``signoff run signoff/campion_mwpm.toml -j 8 --record``, about an hour
(the routing check, the last of the long ones, ended 3,633 s in)::

   SIGNOFF FAIL campion_mwpm (not signed off): 18 passed; failed: rtl, ir, clocks, goals, faults, record; open: routing, drc, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels

The six failed checks fail only on their pending rows, which nothing
failed under any more (``fail pending/*: nothing fails under the pending
row campion_mwpm:rtl: remove the row``). Those rows are removed. The lock
check had no lock to compare in the clone; ``signoff lock`` in the project
passes (``LOCK PASS``).

========== ======= ===============================================================
Check      Verdict r11 figure
========== ======= ===============================================================
rtl        pass    8 of 8 with the pending row gone; the final netlist keeps its
                   element names (first time on a routed pass)
ir         pass    1.43% (8.99 mV) on VDD at bank 3, 0.95% on VSS (limit 3%)
clocks     pass    port skew 43.1 ps at SS (limit 50), clock slew 48.2 ps at TT
                   (limit 60)
goals      pass    9.03 cycles a problem (limit 12), 44 cycles latency (limit 50)
power      pass    81.28 mW at SS on the workload run, 73.39 mW of it in the
                   macros
lvs        open    no short, no open of 98,014 nets; 6 database shapes on M2
                   missing from the GDS
slack      open    setup -38.3 ps at SS (25 endpoints), hold -6.1 ps at FF in
                   func and shift (5 endpoints)
electrical open    287 slew misses at SS, 14 at TT and FF, 1 capacitance miss
routing    open    43,412 markers in the sign-off check, none in the router's
drc        open    36,002 judged markers on 116 of 576 windows
========== ======= ===============================================================

Findings:

- Routing. The sign-off check reports 26,631 minimum-area misses on M2
  (30,684 on M2 to M6) and notes ``no wire has a patch: extract_parasitics
  drops them, so write the database and the DEF before it``. The finishing
  stage already writes before extraction, but the ECO stage wrote its
  database after extracting, so the patches were gone before fill.
  ``flow/eco.tcl`` now copies the routed database when it repairs nothing.
  The 12,701 corner-spacing misses on M2 to M7 were not explained at first,
  since the router reported none; the ECO trial below shows that they go
  with the patches too.
- DRC. 32,396 markers of V1.M2.EN.2 (M2 enclosure of V1 on one side,
  5 nm). At the marker at (164.709, 75.645) um the GDS holds a VIA12 under a
  VIA23 on a BUFx6f pin, with no M2 wire: the two via pads reach exactly
  5 nm past the cut, and the deck shrinks that strip by 2.5 nm from each
  side before it counts, so 5 nm is not enough. Stock blocks have none. The
  other judged rules are M3.S.6 (2,901), M2.S.6 (662), V1.S.3 (39), M2.S.2
  (2) and M4.S.2 (2).
- LVS. The six M2 shapes that the GDS lacks are each at the SI pin of an
  SDFHx1_ASAP7_75t_L flop, at the same place in the cell, where a router
  wire on M2 ends in a 3 nm stub with no end extension; the DEF of net
  ``_002684_`` reads ``VIA23 ( 118560 * ) ( 118557 * 0 )``.
- Electrical. The worst 14 slews (6.0 ns at every corner) are on net
  ``_082568_``, which a single TIELOx1 drives to unused write-data inputs
  of several SRAM banks and to constant register inputs across the block.
  The netlist has one tie cell for each level.
- Slack. The setup misses are the bank table register to the SRAM write
  enable and clock-gate enables. A clock gate's clock pin arrives early:
  the final stage's worst setup skew pairs
  ``u_gather.u_scheduler.pending[27]`` at 534.9 ps with
  ``u_gather.u_address_gate.u_icg/CLK`` at 232.6 ps. The hold misses are scan-in paths between ``address_bank``
  registers at FF, in both modes, so review finding R5 stays open.

The project's checks
--------------------

``make checks`` on the final database (after the sign-off run)::

   XCHECK PASS
   slvt_share: PASS SLVT share 0.91% (limit 28%)
   SCAN PASS 16 chains, 1392 shift cycles
   clock_report: PASS (port registers within 30 ps, trees within 30 ps)

Clock trees on the final database with its SPEF, at SS::

   clock     sinks buffers    min ps   mean ps    max ps  skew ps  max load
   clk       10390    3204     433.3     484.4     551.5    118.2        24
   axi_clk      93      37     479.4     491.7     496.3     16.9        15
   axi_clk mean insertion minus clk mean insertion: 7.3 ps (limit 30)

The ``axi_clk`` tree's mean insertion is within 7.3 ps of the core tree's
at SS (-2.1 ps on the clock-tree database at SS, 8.6 ps at FF).

Pictures and review finding R10
-------------------------------

``make congestion-map layout-picture-final`` on a copy of the final
database gave ``doc/congestion.png`` and ``doc/layout.png``. (The same
targets without ``ECO_REPAIR=0`` started the ECO stage again, since its
stamp holds that setting; it was stopped before it wrote anything.)::

   tiles outside macros and notch 103622, at or above 100% 474, worst 100.0% at (  14.0,  151.3) um
   channel banks 0 and 1 x   18.9 to   35.0, y  187.9 to  229.9 um, tiles 2044, mean  44.7%, worst  75.0% at (  24.2,  191.8) um
   channel banks 2 and 3 x   81.5 to   97.7, y  187.9 to  229.9 um, tiles 2044, mean  55.5%, worst  85.7% at (  83.5,  194.7) um
   channel banks 4 and 5 x  198.2 to  214.4, y   71.3 to  113.3 um, tiles 2072, mean  52.0%, worst  91.4% at ( 201.5,   72.1) um
   channel banks 6 and 7 x  198.2 to  214.4, y    3.2 to   45.2 um, tiles 2044, mean  67.3%, worst  94.6% at ( 199.8,   44.7) um

No channel gcell reaches 100% (r4c: 100.0% at the opening of the channel
between banks 4 and 5), and the block routed with no router marker, so
review finding R10 is closed for the bank channels. The openings of the
east channels stay high (91.4% and 94.6%), next to the crossbar region,
the largest area of high usage in the map.

ECO trial
---------

The third trial of the ECO stage (the flow of commit 9a21c7f without its
copy of the database for the no-repair case) ran on a copy of r11's routed
database, on 7 threads, beside the sign-off run. Repair as in the first
trial, then every signal wire removed and the block routed again::

   ECO NETS CHANGED 1140, ROUTED AGAIN 97820
   [INFO DRT-0199]   Number of violations = 29329.
   [INFO DRT-0199]   Number of violations = 5228.
   [INFO DRT-0199]   Number of violations = 3978.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:25:02, elapsed time = 00:59:01, memory = 18867.26 (MB), peak = 20566.37 (MB)
   [INFO ANT-0002] Found 0 net violations.
   PORT REGISTERS 795, 0 outside 30 ps, worst -18.5 ps
   RUNTIME 80.5 min

The stage wrote its database and then stopped on ``invalid command name
"_ITERATIONS)"``: ``flow/eco.tcl`` had been edited while the stage ran, and
OpenROAD went on reading the longer file past its old end. The database
was written before that point. The result depends on the thread count, so
``make eco`` on 14 threads will not repeat it exactly.

The finishing stage (``flow/finish.tcl``: fill, extraction, one SPEF read
for each corner) on that database, in the same scratch folder, reports::

   CORNER slow setup WNS    -28.5 TNS     -283.9  hold WNS      9.5 TNS        0.0
   CORNER fast setup WNS    213.3 TNS        0.0  hold WNS     -4.9 TNS       -6.4

================================ ============ ============
Finishing stage report           r11          ECO trial
================================ ============ ============
Setup WNS at SS                  -38.3 ps     -28.5 ps
Setup TNS at SS                  -195.0 ps    -283.9 ps
Hold WNS at FF                   -6.1 ps      -4.9 ps
Hold TNS at FF                   -14.1 ps     -6.4 ps
Slew misses at SS                287          125
Capacitance misses at SS         1            0
Port registers, worst offset     -21.4 ps     -18.5 ps
================================ ============ ============

These are the flow's own reports, not a sign-off run. The ECO repair did
not close timing: the repair was judged on the wires before they were all
routed again, so 10 ps of hold margin left -4.9 ps on the new wires, setup
stays held by the clock-gate enables, and the worst slews (5.8 ns) are
still on the tie-low net, which the repair left as it was.

``signoff run --only routing,slack,electrical,clocks -j 14`` in a scratch
clone, with that final database in place of r11's, agrees with the
finishing report::

   fail setup/func/SS: -0.028466 ns (at least 0), u_gather.address_bank[61]$_SDFF_PN0_/QN to u_gather.read_row_q[41]$_DFF_P_/D; 22 of 21769 endpoints miss, by 0.2839 ns in all
   fail hold/func/FF: -0.004877 ns (at least 0), u_gather.read_row_q[42]$_DFF_P_/QN to u_gather.address_bank[350]$_SDFF_PN0_/SI; 2 of 21767 endpoints miss, by 0.006392 ns in all
   fail slew/func/SS: 120 pins over; worst _160797_/A 5.768 ns (at most 0.32), u_dispatch.position[3][2]$_DFF_P_/D 5.109 ns (at most 0.32)

The capacitance items pass; ``port_buffers`` fails as in r11. The routing
check passes on this database with no marker at all (``rules 0
violations``, 0 shorts, 0 of 98,343 nets open), against 43,412 on r11's
final database, and the clocks check passes. So the corner-spacing
misses, like the minimum-area ones, came with the patches that extraction
dropped before the ECO stage wrote r11's database.

Next
----

- ``make signoff`` again from the saved routed database with the new ECO
  stage (about 2.5 hours), for the sign-off figures of the repaired block
  and the router's patches kept.
- One tie cell per load, or per macro, in place of the single TIELOx1 and
  TIEHIx1 (``repair_tie_fanout`` after the floorplan); this moves placement,
  so it needs a run from the floorplan on.
- Clock-gate enables: a gate's clock pin can arrive about 300 ps before
  the registers that launch its enable (232.6 ps against 534.9 ps in the
  worst pair of the final report). Placing the gates lower in the tree,
  or delaying their clock pins, is the next thing to judge at the
  clock-tree stage.
- V1.M2.EN.2 and the corner-spacing markers of the sign-off routing check:
  compare the router's via and end-of-line settings with a stock ASAP7
  block, which has none.
- The six M2 stubs that the GDS loses: how the DEF reader treats a wire of
  3 nm with no end extension.
- ``scan_in[6]`` and ``scan_in[9]`` reach logic with no port buffer.

