Floorplan and power grid
========================

Campion-MWPM is placed as one flat block with an L-shaped outline. The die is a
square whose north-east quarter, the notch, is left to the greedy decoder. The
floorplan follows the data: problems enter on the west edge and are queued in
the west leg, the predecoder fills the rest of that leg, and the gather,
enumerator, comparator tree and correction assembly meet in the south-west
quadrant where the two legs join. The weight banks sit on the two outer edges
that carry no pins, and their channels open toward that quadrant.

The flow stages are OpenROAD Tcl scripts and Python on OpenDB, run by
``flow/pnr.mk``. Every figure below that verification needs is a setting in
that file, which ``scripts/check_floorplan.py`` reads together with the placed
database.

Outline
-------

The outline is sized so that the frozen netlist's standard-cell area plus the
macro area fills 46% of the L-shaped core. The core is inset from the die by
a margin ``m`` on every edge, the notch edges included, so for a die side
``S`` the L has an area of ``(S - 2m)^2 - (S/2)^2``.

The margin ``m`` is 2.16 um, because that is the smallest distance on both the
row grid (0.27 um) and the M4 track grid (0.048 um). The side is a multiple
of 4.32 um, so that the notch corner ``S/2`` also lies on both grids, and the
multiple that starts nearest 46% is taken.

========================================== =====================
Quantity                                   Value
========================================== =====================
Standard-cell area of the frozen netlist   11,393 um2
Macro area (eight banks and the queue)     7,174 um2
Core area needed at 46%                    40,363 um2
Die side for that area                     237.7 um
Die side, nearest start to 46% on 4.32 um  237.6 um
Notch corner (from the die origin)         118.8 um
L-shaped core area                         40,306 um2
Starting utilization                       46.1%
========================================== =====================

The neighbouring multiples start at 47.8% (233.28 um, the side that the
first synthesis gave and that runs up to r14 used) and 44.4% (241.92 um).
``scripts/check_floorplan.py`` computes the start from the synthesis report
and the placed macros, and fails unless the die is the multiple nearest 46%.
The scan swap adds 0.073 um2 for each flop (DFFHQNx1 to SDFHx1), about 1.6
points, and taps add about one point. Port buffers, the scan enable tree
and timing repair add more during placement, so the check holds the placed
database to a band of 44% to 60% on the L.

Notch
-----

The notch must hold no rows, cells, power grid or signal wires. The die
stays square, and the notch is taken out in three ways:

- Rows that reach the notch's height end one margin short of its west edge.
- A hard placement blockage covers the notch.
- A routing obstruction covers the notch on every routing layer, M1 to M9
  and the pad layer. The power grid generator honors these obstructions, so
  no strap enters the notch.

The overflow pins lie against the notch edges, on the L side of them.

``initialize_floorplan`` also accepts a polygonal die. The die stays square
so that every later tool (global router, extraction, DEF readers) works on
the ordinary rectangular case.

Macros
------

All macros are placed by ``flow/floorplan.tcl``, which finds them by master
name and sets their orientation and origin. No macro is ever turned by 90
degrees, because every fin and gate in ASAP7 runs one way. Each origin lies
on the site and row grid, and is chosen so that the macro's M4 pins also land
on M4 tracks. Rows and M4 tracks coincide every 2.16 um, so a mirrored bank
(MX or R180) sits 1.08 um off the grid step of an unmirrored one.

============================= ======= ====================================
Macro                         Orient  Place
============================= ======= ====================================
Bank 0 and bank 1             MY, R0  North edge of the west leg, west end
Bank 2 and bank 3             MY, R0  North edge of the west leg, east end
Bank 4 and bank 5             MY, R0  East edge of the south leg, against
                                      the notch
Bank 6 and bank 7             R180,   East edge of the south leg, against
                              MX      the south edge
Queue                         MY      West leg, below the north banks,
                                      12 um in from the west edge
============================= ======= ====================================

Weight banks
~~~~~~~~~~~~

A bank (16.72 by 42 um) has all of its 141 pins on its left side, on M4. Its
pins are 0.3 um apart, about every sixth M4 track. Each pair of banks stands
mirrored, pin sides facing one channel, and the channel opens toward the
logic: south on the north edge, and into the gap between the two east pairs.

The channel is sized for three loads:

- Wires. A pair brings 214 used signals (address, enables, clock, 48 data
  bits in and 48 out for each bank) into the channel. M3, M5 and M7 give 64
  vertical tracks per um. At half use, less the M5 straps, the wires need
  about 8 um.
- Hold buffers. The bank inputs need about 50 ps of hold at every corner,
  which is up to five buffers on each of the 58 inputs of a bank, 580
  buffers of 0.09 um2 for a pair, or 51 um2.
- Registers. The read-data registers of both banks and the bits of the read
  register that drive them, about 120 flops or 45 um2.

Rows must be at least 14 um long to receive taps, so the channel is 16.2 um:
14 um of rows between two halos of 1.08 um. That holds 590 um2 of rows, of
which the loads above take a sixth. The timing-driven placer leaves the
channels nearly empty, so they need no placement blockage, and the room is
kept for the hold buffers that the clock tree stage adds.

Along the north edge the two pairs take 99.3 um of the leg's 112.3 um. The
13 um strip left between the pairs is too narrow for tapped rows and is
blocked. Along the east edge the two pairs take 84 um of 112.3 um, which
leaves a gap of 26 um between them once both are aligned to their grids.
Both channels open into that gap, which opens west.

Queue
~~~~~

The queue macro (33.25 by 46.8 um) is mirrored so that its pins face east,
toward the predecoder. Its read data feeds the predecoder and is the
shorter path to keep. The 12 um column between the macro and the west edge
holds the input registers, and their 208 write-data wires cross the macro on
M5 to M7. The macro's top edge is 15 um below the north banks, so that the
west pair's channel stays open.

Keep-outs
~~~~~~~~~

Every macro has a halo of 1.08 um (four rows), as a hard placement blockage
and by cutting the rows around it. Where a macro meets the core edge it is
placed flush, apart from the grid alignment above (at most 1.2 um).

Pins
----

Pins are placed by ``flow/place_pins.tcl`` from port name patterns, in bus
order, on M4 along edges that run north to south and on M5 along edges that
run east to west. Each group is spread evenly over its span at a whole
number of tracks, and its first pin is snapped to the layer's track grid, so
every pin centre lies on a track.

============================ ======== ======= ====== ========= ==========
Group                        Edge     Layer   Pins   Span (um) Pitch (um)
============================ ======== ======= ====== ========= ==========
``prob_*``                   West,    M4      210    60.2      0.288
                             upper
                             half
``ovf_*`` (first half)       Notch,   M4      105    39.9      0.384
                             west
``ovf_*`` (second half)      Notch,   M5      105    39.9      0.384
                             south
``corr_*``                   South,   M5      98     88.5      0.912
                             west
                             half
Clocks, resets, scan         South,   M5      38     23.1      0.624
                             middle
``s_axi_*``                  South,   M5      120    40.0      0.336
                             east
                             half
============================ ======== ======= ====== ========= ==========

The south edge carries 256 pins on 237.6 um, and its densest group uses one M5
track in seven. The west edge is the tightest: its 210 problem pins must fit
between the notch's height and the north bank row, 60 um at six tracks a pin.
The overflow pins start at the inner corner, where the gather, dispatch and
enumerator wiring already meets. At four tracks a pin that corner overflowed
in global routing, so they stand eight tracks apart.

Clock input buffer
~~~~~~~~~~~~~~~~~~

The ``clk`` pin is on M5 in the middle of the south edge, at x = 107.244 um.
The clock tree stage places a ``BUFx12_ASAP7_75t_L`` 3 um north of it
(``clk_input_buffer``, ``CLK_INPUT_BUFFER`` in ``flow/route.mk``), ahead of
the tree's root. Without it the tree builder left 110 um of routed net
between the pin and the root buffer, and the Liberty models lumped its
19.95 fF into the ``clk`` pin, which made the models' clock arcs depend on
the chip's clock driver. With the buffer the pin carries 1.49 fF (run r25).
The BUFx12 is the tree's own root cell, the strongest buffer in
``CTS_BUFFERS``, so it drives the former port net with the edge that the
root had, and the tree below it stays as it was built.

Power grid
----------

The grid is built by ``flow/pdn.tcl`` on VDD and VSS, with the block's supply
pins on the M9 straps.

======= ============ ============= ========== ===================================
Layer   Width (um)   Pitch (um)    Direction  Use
======= ============ ============= ========== ===================================
M1, M2  0.018        0.54          Rows       Cell rails
M5      0.12         5.4           Vertical   Straps over the rows
M6      0.288        2.7           Horizontal Straps
M7      0.288        5.4           Vertical   Light straps
M8      1.6          21.6          Horizontal Mesh
M9      1.6          21.6          Vertical   Mesh and block supply pins
======= ============ ============= ========== ===================================

Pitches are for one VDD and one VSS strap. Each macro gets its own grid of
M5 straps (0.12 um wide, 2.7 um pitch) over its M4 supply bars, tied to the
core M6 straps. The vias between M6 and M7 use a cut pitch of 0.078 um, and
those between M8 and M9 a pitch of 0.114 um, because the default via arrays
break the kit's cut spacing there.

IR budget
~~~~~~~~~

The static drop must stay within 3% (18.9 mV) on each of VDD and VSS. The
budget is shared with the chip grid, so the block aims at half of it
and the rest is left to the bumps and the chip's own mesh.

The drop is checked with the flow's own analysis (``make ir``) on the placed
database. It has no workload yet, so inputs toggle at 0.2 per cycle with the
clocks running, which gave 68 mW in the cells at SS. The SRAM macros carry the
specification's 5 mW a bank and 8 mW for the queue, fed in at one node each.
M8 and M9 take the extraction rules' resistance, since the platform gives them
none. The grid is fed from its M9 straps, as at sign-off.

===================================== ============ ============
Grid                                  VDD drop     VSS drop
===================================== ============ ============
M5 and M6 at 5.4 um, M7 at 10.8 um    16.0 mV      19.8 mV
M5 and M6 at 2.7 um, M7 at 5.4 um     8.5 mV       7.8 mV
===================================== ============ ============

The worst drop of the first grid lay in the south leg west of the lower bank
pair (x from 140 to 180 um, y from 20 to 40 um), where the enumerator sits.
Its VSS drop (3.1%) broke the 3% limit, so M5, M6 and M7 were doubled. The
denser straps take about 12% of the M5 tracks, 21% of M6 and 11% of M7, on
layers that global routing uses to 36%, 28% and 16%. The denser grid keeps
each supply at about 1.3%, within the half of the budget that the block
takes.

Scan
----

After the power grid, ``flow/scan_swap.py`` replaces every DFFHQN flop by the
SDFH flop of the same drive and Vt, and ties its SE pin to ``scan_en``. The
reset synchronizers (``*sync_stage*`` and ``*delay_stage*``) keep their plain
flops, because their first stages have an asynchronous reset that no scan
flop offers, and the others are bypassed in scan mode.

After global placement, ``flow/scan_stitch.py`` stitches the chains by
location. Each clock's registers are ordered along horizontal strips,
alternately east and west, and cut into equal chains, so each chain stays in
one area. The ``axi_clk`` registers get chains of their own in proportion to
their number, at least one. The tie cells on ``scan_out`` are removed, and
each chain drives its ``scan_out`` port through a buffer.

SDFH has only a QN output, so every stage inverts. The chain order is written
to ``build/campion_mwpm/scan_chains.txt``, with each flop's position and
whether it holds the inverse of the bit shifted in, for the shift
simulation.

Crossbar matrix
---------------

The gather crossbar selects the 45 pair weights of 4 bits from the 384
registered bank data bits, so every data bit reaches one AND-OR term in each
of the 45 pairs. Left to the global placer, the terms of one pair cluster
together and every data bit has to visit all 45 clusters. In the global route
of run r4c the nets of the late bank data registers took 42% of the routing
demand in the congested south leg, and the crossbar selects another 12%.

The crossbar is therefore placed as a matrix before global placement, with
``flow/crossbar_place.py``:

- The cone of combinational cells behind each of the 180 capture registers
  is traced back to the registers that feed it. No cone cell serves two
  pairs once the synthesis buffers in the cones are removed, which lets the
  data and select nets be buffered again along the placed rows.
- Each pair gets a column, and each data bit a row, with the north banks'
  bits in the upper half and the east banks' bits in the lower half. A cell
  is placed in its pair's column at the mean row of the data bits that it
  reads, and a capture register at the middle of its bit's rows.
- The matrix is centred at ``CROSSBAR_CENTER_X`` and ``CROSSBAR_CENTER_Y``
  and sized so that its cells fill ``CROSSBAR_DENSITY`` of it. Each row of a
  column is filled from the left, which leaves a strip on the right of every
  column for the select registers and the repair buffers.
- The matrix cells are locked during global placement and released after
  it, so that repair and legalization may still size and move them.
- During global placement only, a partial blockage over the matrix's
  bounding box (``CROSSBAR_MAX_DENSITY``, 40%) makes the placer take 60% of
  the sites there as filled, so that few other cells land between the
  matrix cells.

The blockage and the density of 0.40 (0.45 until run r9) answer the placed
matrix of r7, whose 10 um tiles held 80% of their area in cells and 23
signal pins per um2, against 36% and 10 elsewhere: global placement had
filled the matrix's strips with about 9,000 other cells. In r9 the matrix
tiles hold 61% and 17.9 pins per um2 after legalization; about 5,600
other cells are still inside, most of them repair buffers of the matrix's
own data and select nets (``runs/10-matrix-density-r8-r9.rst``).

================================ ===============================
Figure (run r9)                  Value
================================ ===============================
Cells in the matrix              12,600 (180 capture registers)
Synthesis buffers removed        3,597
Outline                          63.18 by 68.31 um at (106.38, 45.84) um
Column width                     1.404 um (26 sites), 252 rows
================================ ===============================

``make congestion`` routes the placed database globally with four
congestion iterations and an adjustment of 0.25 on every layer, which judges
the change:

=============================== ============= ============ ==========
Placed database                 Overflow      Wirelength   Worst slack
=============================== ============= ============ ==========
Run r4c, crossbar left free     11,024 gcells 1,525 mm     -386.4 ps
Run r5, crossbar matrix         11 gcells     1,064 mm     -95.9 ps
Run r9, matrix with blockage    6 gcells      1,089 mm     -63.7 ps
=============================== ============= ============ ==========

Stages
------

======================= ================================ ====================
Database                Script                           Content
======================= ================================ ====================
``2_floorplan.odb``     ``flow/floorplan.tcl``           Outline, notch,
                                                         macros, pins, taps
``3_pdn.odb``           ``flow/pdn.tcl``                 Power grid
``4_scan.odb``          ``flow/scan_swap.py``            Scan flops
``5_gpl.odb``           ``flow/crossbar_place.py``,      Crossbar matrix,
                        ``flow/global_place.tcl``,       port buffers, timing
                        ``flow/scan_stitch.py``          driven global
                                                         placement, chains
``6_dpl.odb``           ``flow/detail_place.tcl``        Repair and detailed
                                                         placement
======================= ================================ ====================

Each stage reads the previous database, so a change reruns only the stages
after it. ``make congestion`` routes the placed database globally and
``make ir`` runs the static drop, neither writing a database.

The clock tree and routing stages follow (``flow/route.mk``):

======================= ================================ ====================
Database                Script                           Content
======================= ================================ ====================
``7_1_tree.odb``        ``flow/cts.tcl``                 Clock trees, clock
                                                         input buffer,
                                                         ``axi_clk`` balance
``7_cts.odb``           ``flow/cts_repair.tcl``,         Timing repair at SS
                        ``flow/mirror.tcl``              and FF, mirroring
``8_grt.odb``           ``flow/global_route.tcl``        Global route, repair
                                                         on its wires, SLVT
                                                         pass
``9_drt.odb``           ``flow/detail_route.tcl``        Detailed route
``9_reroute.odb``       ``flow/reroute.tcl``             Repair on extracted
                                                         parasitics, second
                                                         full route
``9_swap.odb``          ``flow/vt_swap.tcl``             SLVT twins, no wire
                                                         changed
``9_repair.odb``        ``flow/last_repair.tcl``         Last repair on
                                                         extracted parasitics,
                                                         changed nets routed
                                                         again
``6_final.odb``         ``flow/finish.tcl``              Fill, supply
                                                         connection, final
                                                         reports
======================= ================================ ====================

The last repair extracts the swapped database and times it at SS and FF
as sign-off does. Where nothing misses by its margins (5 ps of setup and
hold, 5% of the slew and capacitance limits), it passes the database on
unchanged. Otherwise it sizes and buffers, legalizes only the new and
resized cells, and routes again only the nets whose pins changed or moved,
as the kit-update ECO does; it fails on any net left without wire. The
full second route of the reroute stage stays: in run r26 the first route
left 224 slew and capacitance misses, whose repair changed 16,662 nets
(738 buffers and 1,205 hold buffers), far beyond the 14 to 20 nets that
incremental routing has served in this project.

Results
-------

The figures below are from the placed database of run r6, at the SS corner
with the flow SDC, 5% OCV and ideal clocks. Timing through the SRAM macros
rests on their typical-only Liberty, so every timing figure is an estimate.

============================================ ==========================
Figure                                       Value
============================================ ==========================
Placed instances (4,968 taps included)       94,886
Standard-cell area                           12,703 um2
Utilization on the L                         51.2%
WNS and TNS after detailed placement         +1.5 ps and 0 ps
SLVT share of instances                      0.09%
Scan chains                                  15 of 691 or 692 flops on
                                             ``clk``, 1 of 89 on
                                             ``axi_clk``
Global route usage, M2 to M7                 29.6%
Global route overflow                        0
WNS and TNS at global route                  -67.5 ps and -1.2 ns
============================================ ==========================

The global route figures come from ``make congestion``, which gives up 25%
of every layer. Before the crossbar matrix, the same route overflowed around
the inner corner of the L, in the south leg between the corner and the east
banks, where the crossbar and the enumerator meet (9,713 gcells on an
earlier netlist, 11,024 on that of run r4c).

Routed results
--------------

The figures below are from run r13 (``runs/12-eco-route-r12-r13.rst``),
measured by the sign-off run and the project's checks on the final
database with extracted parasitics.

Vt mix. Synthesis maps the logic to LVT and RVT only (``CELL_VTS``), with
the flops and the clock buffers in LVT, so SLVT enters only where timing
asks for it: timing repair, the SLVT pass on paths under 20 ps after global
route, and the post-route swap of paths under 10 ps and of drivers of nets
over the slew limit. The limit of 28% of instances is a leakage ceiling;
the SLVT pass after global route stops two points below it.

============================================ ==========================
Figure                                       r13
============================================ ==========================
SLVT share of instances                      2.00% (2,052 of 102,812)
LVT share                                    32.85%
RVT share                                    65.15%
Leakage at SS on the workload run            2.18 mW
Static IR drop, VDD                          1.43% (8.98 mV, at bank 3)
Static IR drop, VSS                          0.94% (5.91 mV)
============================================ ==========================

Those r13 figures are over the whole workload run, 91% of which loads the
weight tables. Since release 1.0.3 the power check and the static drop are
judged on the decoding window alone (3,641 cycles of sustained decoding;
Verification notes, section Latency and interval). The figures of record run r26
(``runs/25-record-r26.rst``), frozen design, at SS:

============================================ ==========================
Figure                                       r26, decoding window
============================================ ==========================
SLVT share of instances                      2.37%
Standard-cell power                          15.88 mW
of which leakage                             2.10 mW
of which clock                               5.09 mW
Static IR drop, VDD                          1.114% (7.02 mV, at bank 5)
Static IR drop, VSS                          1.329% (8.37 mV, at
                                             ``delaybuf_4_clk``)
============================================ ==========================

The measured drop on the routed block, with the decoding window's activity
and the macro power of the limits, stays near the 1.3% that the denser
grid gave on the placed database above, within the half of the budget that
the block takes, so the grid stands. The worst VSS drop is at a delay
buffer of the ``clk`` tree (``delaybuf_4_clk``, at 196.3, 72.4 um) in the
south leg, and the worst VDD drop at bank 5 on the east edge.

Floorplan check
---------------

``scripts/check_floorplan.py`` runs on the placed database and the settings in
``flow/pnr.mk``. It fails when:

- the utilization on the L is outside the band,
- a row, instance, supply shape, signal wire or pin lies in the notch, or the
  notch lacks its placement blockage or an obstruction on any routing layer,
- a macro is missing, not fixed, turned by 90 degrees, outside the L, has a
  cell inside its halo, or (for a bank) faces no other bank across a channel,
- a port is not on its group's edge and layer,
- a chain from ``scan_in[k]`` does not reach ``scan_out[k]`` through scan
  flops, mixes clocks, contains a synchronizer flop, or a scan flop is on no
  chain,
- a signal layer setting, pin or wire is outside M1 to M7,
- its inputs cannot be read or the tool fails.

``make check-floorplan-bad`` turns one bank to R90 in a copy of the placed
database and requires the check to fail on it.
