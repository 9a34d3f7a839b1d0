Integration notes
=================

Campion-MWPM is placed sixteen times on the decoder chip. Each copy is a flat
hard block with an L-shaped outline, whose north-east quarter is left to the
greedy decoder. These notes give what the chip level must provide and what it
gets from the block. Figures are at SS (0.63 V, 100 C) unless stated
otherwise.

Outline and notch
-----------------

The die is a square of 237.6 um with its origin at the south-west corner. The
notch is the north-east quarter, and the core is inset by 2.16 um from every
edge of the L, the two notch edges included. The sizes are derived in
"Floorplan and power grid" (section Outline), and the outline has been fixed
since RTL freeze.

======================================== ====================================
Item                                     Coordinates (um)
======================================== ====================================
Die (bounding box)                       (0, 0) to (237.6, 237.6)
Notch, left to the greedy decoder        (118.8, 118.8) to (237.6, 237.6)
Notch corner                             (118.8, 118.8)
Core margin on every edge                2.16
Core, west leg                           (2.16, 2.16) to (116.64, 235.44)
Core, south leg                          (2.16, 2.16) to (235.44, 116.64)
======================================== ====================================

The L has a die area of 42,340 um2 and a core area of 40,306 um2. The notch
holds no rows, cells, power grid or signal wires. A placement blockage and a
routing obstruction on every routing layer (M1 to M9 and the pad layer)
cover it, and the greedy decoder may use every layer there. The overflow pins
are the only shapes of the block that touch the notch edges, and they lie on
the block side.

Pins
----

Every signal pin is a 0.24 um deep rectangle on the block side of its edge,
as wide as one wire of its layer (0.024 um), with its centre on a routing
track. Pins on edges that run north to south are on M4, and pins on edges
that run east to west are on M5. Each group is spread at a whole number of
tracks (0.048 um on both layers) and centred in the span that
``flow/place_pins.tcl`` gives it. The notch's west edge lies at x = 118.8 um
and its south edge at y = 118.8 um. The outer north and east edges carry the
weight banks and no pins.

============ ===================== ===== ==== ================== ===========
Edge         Group                 Layer Pins Span (um)          Pitch (um)
============ ===================== ===== ==== ================== ===========
West         ``prob_*``            M4    210  y 125.5 to 185.7   0.288
Notch, west  ``ovf_*``, first half M4    105  y 121.0 to 160.9   0.384
Notch, south ``ovf_*``, second     M5    105  x 121.0 to 160.9   0.384
             half
South        ``corr_*``            M5    98   x 13.3 to 101.7    0.912
South        Clocks, resets, scan  M5    38   x 107.3 to 130.3   0.624
South        ``s_axi_*``           M5    120  x 137.8 to 177.8   0.336
============ ===================== ===== ==== ================== ===========

Positions are pin centres and may move by up to half a track when the first
pin is snapped to the grid. Within a group the pins follow the order below,
from south to north on the west edges and from west to east on the south
edges.

- ``prob_*``: ``prob_valid``, ``prob_ready``, then ``prob_data[0]`` to
  ``prob_data[207]``.
- ``ovf_*``: ``ovf_valid``, ``ovf_ready`` and ``ovf_data[0]`` to
  ``ovf_data[102]`` run north from the notch corner on the notch's west edge,
  and ``ovf_data[103]`` to ``ovf_data[207]`` run east from the corner on its
  south edge.
- ``corr_*``: ``corr_valid``, ``corr_ready``, then ``corr_data[0]`` to
  ``corr_data[95]``.
- Clocks, resets and scan: ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``,
  ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``,
  ``axi_rst_n``, ``axi_clk``.
- ``s_axi_*``: in alphabetical order of the signal name (``araddr``,
  ``arprot``, ``arready``, ``arvalid``, ``awaddr``, ``awprot``, ``awready``,
  ``awvalid``, ``bready``, ``bresp``, ``bvalid``, ``rdata``, ``rready``,
  ``rresp``, ``rvalid``, ``wdata``, ``wready``, ``wstrb``, ``wvalid``), each
  bus from bit 0 up.

The full pin table is generated from each routed database by
``scripts/pin_table.py write`` (``make pin-table`` writes one for the frozen
design and one for the ECO design). It has one row for every signal port,
with the columns ``pin``, ``direction``, ``group`` (``prob``, ``ovf``,
``corr``, ``s_axi``, ``scan``, ``clk``, ``axi_clk`` or ``reset``), ``edge``
(``W``, ``S``, ``notch W`` or ``notch S``), ``order`` (the position along its
edge, counted from 1 in the directions above), ``layer``, and the centre
``x_um`` and ``y_um``. The clock of each group is given in the port budget
table below. Supply ports are left out. ``make check-pins`` compares the two
tables and fails on any pin whose row differs.

Clocks
------

* ``clk`` runs at 1.0 GHz. ``axi_clk`` runs at 500 MHz and must be a
  synchronous divide-by-two of the same source, made outside the block.
* At the block's pins, every rising edge of ``axi_clk`` must coincide with a
  rising edge of ``clk``, on every other ``clk`` edge, with a 50% duty cycle.
  Both SDC clocks have their first rising edge at time 0, and the block uses
  rising edges only.
* Paths between the two clocks are timed as single-cycle 1 ns paths, with no
  synchronizer. The block balances its ``axi_clk`` tree to its ``clk`` tree
  (mean insertion delays within 30 ps, "Campion-MWPM specification", section
  Clock trees). The chip must therefore bring both edges to the two pins at
  the same time and must not add skew between them.
* The ``s_axi_*`` port is timed against ``axi_clk`` at the block's pin. The
  AXI4-Lite master on the chip must run on ``axi_clk``.
* Port budgets count from the mean clock arrival at the block's registers. To
  use its full share of a cycle, the chip clocks its own port registers at
  the block's mean insertion delay, given below for the ECO design.
* In scan shift both clocks run at 100 MHz in phase.

The insertion delay is the mean arrival of the rising edge at the register
and macro clock pins, from the clock pin of the block, on the final database
with extracted parasitics. The project's clock report gives it, with the
earliest and latest arrival (``make eco-checks`` runs it on the ECO
database). The figures are from the ECO database of run r20, the release
run, where the two means are 1.7 ps apart at SS (``axi_clk`` the earlier)
and 23.8 ps at FF, within the 30 ps that the block's clock check allows.

=========== ====== ===========================
Clock       Corner Mean insertion delay (ps)
=========== ====== ===========================
``clk``     SS     492.4
``clk``     FF     275.7
``axi_clk`` SS     490.7
``axi_clk`` FF     299.6
=========== ====== ===========================

Resets
------

* ``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and independent.
  Each must stay low for at least four cycles of its clock, with the clock
  running. The block synchronizes the release itself.
* Inside the block the path from each reset pin to its synchronizer is held
  within one period of its own clock (1 ns for ``rst_n``, 2 ns for
  ``axi_rst_n``). Hold is not timed on the reset pins, because the release is
  synchronized.
* A core reset clears the queue, the pipeline, the counters and CONTROL, and
  keeps the weight banks and the boundary table. Software must set
  CONTROL.ENABLE again after it. The rules for accesses that meet a reset are
  in "Campion-MWPM interface", section Resets.
* In scan shift the synchronizers are bypassed and each reset pin drives its
  domain directly. The tester must change it only between shift cycles.

Port budgets
------------

``prob_*`` enters on the west edge, ``corr_*`` leaves on the south edge, and
``ovf_*`` lies on the two inner edges of the notch, next to the greedy
decoder. Each budget is the chip's share of the cycle, given to the block as
the maximum input delay of its inputs and the maximum output delay of its
outputs. It counts from the mean clock arrival at the block's registers. The
minimum delay is 0 in both directions.

=========================== ======== ======== ================================
Ports                       Clock    Budget   Notes
=========================== ======== ======== ================================
``prob_*``                  clk      450 ps   ``prob_valid`` and ``prob_data``
                                              in, ``prob_ready`` out
``ovf_*``                   clk      350 ps   ``ovf_valid`` and ``ovf_data``
                                              out, ``ovf_ready`` in
``corr_*``                  clk      500 ps   ``corr_valid`` and ``corr_data``
                                              out, ``corr_ready`` in
``s_axi_*``                 axi_clk  1.1 ns   Every AXI4-Lite signal
``scan_in``, ``scan_out``   clk      500 ps   Functional mode, where they
                                              carry no data
``scan_en``, ``scan_mode``  none     none     Held at 0 in functional mode
                                              and at 1 in scan shift
(all other signal ports)    both     5 ns     Scan shift, 10 ns period
=========================== ======== ======== ================================

The reset pins carry no budget. Their timing is given under Resets, and in
scan shift they are held within 9 ns of the 10 ns period. Ports are
characterized with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

Software
--------

After reset, software writes the weight table (TABLE_LO then TABLE_HI for each
of the 1,830 words) and the 60 boundary weights, then sets CONTROL.ENABLE. The
tables can be rewritten while problems run, with the ordering rules in
"Campion-MWPM interface", section Shared resources and their order.

Power
-----

Supply pins
~~~~~~~~~~~

The block has two supply ports, ``VDD`` and ``VSS``. Their pins are the M9
straps of the block's grid, which run north to south. The straps are 1.6 um
wide, with one ``VDD`` and one ``VSS`` strap 0.4 um apart in every 21.6 um,
at an offset of 4.0 um from the core's west edge. That gives 11 straps of each
supply. Those west of the notch corner run the full height of the core, and
those east of it end at the notch. The chip grid must connect to them. The
LEF view holds the exact shapes.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply (18.9 mV) on each of ``VDD`` and ``VSS``, from
the bumps to every cell. The block's sign-off checks its own drop against the
same 3%. The drops of the block and of the chip grid add, and the chip grid
may use only what the block leaves, which is 3% less the block's measured
drop. The block's grid is sized for half of the limit. The measured drop
below is from the ECO design's sign-off run, at SS with the activity of the
workload run, the macro power used for IR analysis (next section), and the
grid fed from the M9 pins.

====== ================================
Supply Measured drop in the block (%)
====== ================================
VDD    1.11 (r20)
VSS    1.25 (r20)
====== ================================

SRAM power
~~~~~~~~~~

The IR analysis gives each macro the fixed power that the block's sign-off
limits set, and the kit's Liberty gives less. The SRAM views are
typical-only (``tt_1.0_25.0``, 0.7 V, 25 C). Timing through the macros
therefore carries a 10% derate, and every figure that rests on them is an
estimate. The workload run is the sign-off power check of run r20 on the
bench's sustained workload, with Liberty's power for the macros' own
activity. Its block total adds the limits' macro power to that.

=================== ===== ==================== ================ =============
Macro               Count Used for IR analysis Liberty, worst   Workload run
                          (mW each)            case (mW each)   (mW each)
=================== ===== ==================== ================ =============
``fakeram_256x64``  8     5                    3.78             2.82
``fakeram7_64x256`` 1     8                    6.25             2.82
All nine macros           48                   36.5
=================== ===== ==================== ================ =============

The Liberty figures are printed by ``python3 scripts/sram_power.py``, which
reads the two views of the installed kit. They rest on these values of the
views:

- Leakage of 128.9 uW for each macro (``leakage_power_unit`` is 1 uW).
- 1.345 pJ on each edge of the clock pin. The capacitance unit of 1 pF and
  the voltage unit of 1 V make the energy unit 1 pJ. The clock table has no
  read or write condition, and a read and a write cost the same.
- 0.013 pJ for each transition of every other input pin, with the same value
  for ``wd_in`` in reads and in writes.
- Every table holds the same value at both input slews. The script takes the
  largest entry, which bounds any slew.

The worst case is one access in every 1 ns cycle, which takes both clock
edges, plus one transition of every input bit (74 on a bank, 264 on the
queue) and the leakage. The bank's 3.78 mW is 2.69 mW of clock, 0.96 mW of
inputs and 0.13 mW of leakage. The queue's 6.25 mW carries 3.43 mW of
inputs, because its data bus is 256 bits wide.

Frozen and ECO designs
----------------------

Two designs are handed over, and both are signed off under their own
configuration.

- The frozen design is the signed-off routed database, built by the flow
  from the frozen RTL with the kit as installed (sign-off configuration
  ``campion_mwpm``).
- The ECO design is the frozen database after the late kit update. The
  update bans ``XOR2xp5`` and ``XNOR2xp5`` in every Vt and every SLVT cell
  below x1 drive, and raises the wire capacitance of M2, M3 and M4 by 10%.
  The ECO swaps each banned instance for an allowed cell of the same
  function, repairs timing under the new RC, and routes again only the nets
  that changed (sign-off configuration ``campion_mwpm_eco``).

The chip takes the ECO design, since the updated kit bans cells that the
frozen design contains. The ECO keeps the outline, macros, pins, ports and
logic as frozen. ``make check-macros`` and ``make check-pins`` compare them
with the frozen database, and ``make check-banned`` counts banned instances.
The netlist, SPEF and timing model differ, and the chip must use the ECO's
views together.

Each figure below is from run r20, the release run, from the design's own
sign-off run, the ECO's under the updated extraction rules. Both designs
give SIGNOFF PASS in r20 (README, Status).

=========================================== ================ ================
Figure                                      Frozen design    ECO design
=========================================== ================ ================
Wire capacitance of M2 to M4                As in the kit    10% above the kit
Banned instances                            1                0
Instances swapped, added or resized         none             34, 0, 0
Nets routed again                           none             0
Setup WNS at SS (func)                      +13.2 ps         +6.0 ps
Hold WNS at FF (func)                       +6.7 ps          +8.5 ps
SLVT share of instances                     2.21%            2.24%
Block power at SS on the workload run       81.51 mW         81.57 mW
=========================================== ================ ================

Views
-----

``make views`` builds the hand-off views of the frozen design in
``build/campion_mwpm/views``, and ``make eco-views`` those of the ECO design
in ``build/campion_mwpm_eco/views``. Each set holds the GDS, a LEF abstract,
the netlist with and without physical cells, a SPEF for SS, TT and FF, the
SDC of each mode (``func``, ``shift``) and a Liberty timing model at the
slow, typical and fast corners. The kit has one set of extraction rules, so
the three SPEF files are the same extraction under each corner's name.

The LEF abstract is the square bounding box, and it covers every layer that
the block uses with an obstruction over the whole box, the notch included.
The chip must cut those obstructions back to the L before it places the
greedy decoder in the notch.
