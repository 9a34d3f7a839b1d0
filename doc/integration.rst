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
database). The figures are from the ECO database of run r26, the record
run of release 1.0.3, where ``axi_clk`` arrives 21.9 ps after ``clk`` at SS
and 6.6 ps after it at FF, within the 30 ps that the block's clock check
allows.

=========== ====== ===========================
Clock       Corner Mean insertion delay (ps)
=========== ====== ===========================
``clk``     SS     450.1
``clk``     FF     270.0
``axi_clk`` SS     472.0
``axi_clk`` FF     276.6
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
* ``prob_ready``, ``ovf_valid`` and ``corr_valid`` fall with ``rst_n``, and
  the AXI readies and valids with ``axi_rst_n``, between clock edges. The
  block on each port must therefore be reset together with that port's reset
  (the AXI4-Lite master takes ``axi_rst_n`` as its ARESETn), or the reset
  must be asserted synchronously to its clock and its path to the ports
  timed at chip level.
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
decoding window of the workload run (3,641 cycles of sustained decoding,
with the table load before it left out), the macro power used for IR
analysis (next section), and the grid fed from the M9 pins. The second
column is release 1.0.2's figure over the whole workload run, 91% of which
loads the weight tables, and is kept only for comparison.

====== ========================= ==================================
Supply Decoding window, r26 (%)  Whole workload run, r20 to r24 (%)
====== ========================= ==================================
VDD    1.11 (7.02 mV)            1.11
VSS    1.34 (8.45 mV)            1.25
====== ========================= ==================================

SRAM power
~~~~~~~~~~

The chip budgets the macro power of the specification, 5 mW for each bank
and 8 mW for the queue, 48 mW for the nine. The IR analysis of the block
uses the same figures. The sign-off power check adds them to the power that
the kit's macro views give on the decoding window, so its block total
counts the macros twice. Without the views' share, the block takes the
specification's 48 mW and 15.9 mW of standard cells on the decoding
window, or 63.9 mW at SS (run r26; ``doc/sram_power.rst``). This is the
figure that the chip budgets. Over the whole workload run, which is mostly
table loading, release 1.0.2 gave 8.1 mW of standard cells and 56.1 mW in
all.

The SRAM power table (``doc/sram_power.rst``) gives every part of each macro
on the decoding window of the workload run: its reads and writes per cycle, the clock, enable and
leakage parts that the power check counts, the address and data part that
it leaves out, and the bound of one access in every cycle. ``make
sram-power-table`` generates it from the power check's own report. The
views are typical-only (``tt_1.0_25.0``, 0.7 V, 25 C), so timing through the
macros carries a 10% derate and every figure that rests on the views is an
estimate.

A bank and the queue read alike on the decoding window, 2.82 to 2.84 mW
each (run r26), because the
two kit views carry the same power values and the clock dominates them. Each
view has 1.345 pJ on each edge of the clock pin with no condition on
``ce_in``, 0.013 pJ for each transition of every other input and 128.9 uW
of leakage. The clock pin of every macro toggles in every cycle, accessed or
not, so each macro takes 2.690 mW of clock power, and the leakage brings it
to 2.82 mW. On the decoding window each bank is read in 31 to 32% of
cycles and the queue is read and written in 11% each, so the input part is
small. The power check counts the internal power of the scalar pins
``ce_in`` and ``we_in`` (2.2 to 2.4 uW a bank, 5.2 uW on the queue) and
leaves out the tables of the ``addr_in`` and ``wd_in`` buses, which would
add about 19 to 20 uW a bank and 93 uW on the queue. The table's generator fails
when the check's macro power is no longer the clock part, the enable part
and the leakage.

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

Each figure below is from run r26, the record run of release 1.0.3, from
the design's own sign-off run, the ECO's under the updated extraction
rules. Both designs give SIGNOFF PASS in r26 (README, Status).

=========================================== ================ ================
Figure                                      Frozen design    ECO design
=========================================== ================ ================
Wire capacitance of M2 to M4                As in the kit    10% above the kit
Banned instances                            2                0
Instances replaced, Vt swapped, added       none             2, 12, 0
Nets routed again                           none             0
Setup WNS at SS (func)                      +13.0 ps         +8.2 ps
Hold WNS at FF (func)                       +6.9 ps          +6.2 ps
SLVT share of instances                     2.37%            2.38%
Block power at SS, decoding window          89.37 mW         89.56 mW
=========================================== ================ ================

The power figures are the sign-off check's, which count the macros twice
(section SRAM power); the chip budgets 63.9 mW for the frozen design's
decoding window.

Views
-----

``make views`` builds the hand-off views of the frozen design in
``build/campion_mwpm/views``, and ``make eco-views`` those of the ECO design
in ``build/campion_mwpm_eco/views``. Each set holds the GDS, a LEF abstract,
the netlist with and without physical cells, a SPEF for SS, TT and FF, the
SDC of each mode (``func``, ``shift``) and a Liberty timing model at the
slow, typical and fast corners. The kit has one set of extraction rules, so
the three SPEF files are the same extraction under each corner's name.
Beside each Liberty model lie the latency file that places the port budgets
(``*.latency``), the input slews at which the model was timed
(``*.slews``), the block's OCV per port (``*.ocv``) and the model as
written before the OCV was added (``*_nominal.lib``). The chip uses the
annotated model (section Timing models).

The LEF abstract keeps the square of the database as its SIZE, 237.6 by
237.6 um with the origin at the die's south-west corner, and its
obstructions cover the L alone. Each obstructed layer carries the two
rectangles (0, 0) to (237.6, 118.8) and (0, 118.8) to (118.8, 237.6). These
layers are M1 to M9, the pad layer and the six Vt implant layers, the set
that the square abstract of release 1.0 obstructed over the whole box. The
pins are written as before: the 676 signal pins on M4 and M5, and the
``VDD`` and ``VSS`` straps on M9. No shape of the block lies in the notch.
``make check-abstract`` fails on any shape in the notch and on any of these
layers whose obstructions leave part of the L open, and ``make
check-abstract-square`` shows it failing on the square abstract written
from the same database.

The kit's technology LEF has its OVERLAP layer commented out, so the
abstract cannot carry the outline as an overlap polygon. A tool that reads
the abstract sees a 237.6 um square whose north-east quarter is free on
every layer, and the greedy decoder is placed in that quarter. A chip-level
check that compares the SIZE boxes of neighbouring blocks reports the two as
overlapping, and must read the obstructions instead. The GDS carries the L
itself on the kit's BOUNDARY layer (100/0), beside the square die area
(235/0).

Timing models
-------------

Each design (frozen and ECO) is handed over with three Liberty models of the
functional mode, one for each corner: slow (SS, 0.63 V, 100 C), typical (TT)
and fast (FF). Each model is written by ``write_timing_model`` in a session
that loads only its own corner, from the routed database and its SPEF. The
kit has one set of extraction rules, so every corner reads the same
extraction.

The model is written from the functional SDC without its input drivers,
without clock uncertainty and without derates. The chip applies its own
drivers and uncertainty, and ``write_timing_model`` counts a port's driving
cell into every arc. ``write_timing_model`` leaves the derates out of every
arc in any case, so the arcs it writes are nominal. The block's own OCV is
then added to them port by port, as described below.

Each input, the two clock pins included, is instead given the slew that
the specification's driver (``BUFx2_ASAP7_75t_R``) produces at that pin in
flat timing of the routed database, rise and fall, early and late. These
slews are measured in a session of their own, since neither
``set_input_transition`` nor ``set_drive`` takes a driving cell off again,
and are written beside the model (``*.slews``). At SS (run r26) they are
8 to 13 ps on most data inputs, 25 ps on ``corr_ready``, 16 ps on
``axi_clk`` and 17 ps on ``clk``, whose pin drives only the clock input
buffer beside it (section The clock pin and the chip's clock driver).
Until release 1.0.2 the ``clk`` pin drove 110 um of port net to the root
buffer and took 163 ps. The model's setup and hold constraints are scalars, so they hold at
these slews only: a chip driver that gives a pin a slower edge adds the
extra delay of the first cell behind it, about 0.3 ps per ps of slew.

Each model carries:

* a setup and a hold constraint on every timed input, against the rising
  edge of ``clk`` or ``axi_clk`` at the block's pin, as scalars timed at
  the slews of the slews file, with the block's OCV added;
* a clock-to-output arc on every timed output, as a table over the load
  from 1.44 fF to 92 fF, which holds the block's clock tree, the register
  and the output path, with the block's OCV added;
* ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both clock
  pins, the shortest and longest nominal insertion delay from the pin to a
  register;
* the input pin capacitance of each port, and on each output the
  capacitance of the block's own net, which the chip adds to its load. The
  supply ports appear as plain inputs.

The scan enable and scan mode inputs are held at 0, so the model has no arc
on them. The AXI4-Lite inputs that no register reads (``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]``, ``s_axi_arprot``, ``s_axi_awprot`` and
``s_axi_wstrb``) have no arc either, nor do the outputs
``corr_data[95:92]``, which no register drives. Output hold is not modelled. Each
output arc has one table, the late one, so the chip must not read output
hold from the model.

Beside each model, a file gives, for each clock, the register that the port
budgets count from and its nominal early and late latency after the clock
pin. At SS (run r26) these are 402.9 ps and 419.3 ps for ``clk`` and
429.3 ps and 441.0 ps for ``axi_clk``, timed from the slews of the slews
file at the clock pins. The chip places the budgets of the Campion-MWPM
specification from its own clock at the block's pin plus these latencies.

Output load
~~~~~~~~~~~

The clock-to-output tables are indexed by the total load on the pin, the
block's own port net (the pin capacitance) plus the chip's load.
``write_timing_model`` times the outputs with the SDC's 5 fF load still held
in the reduced parasitics of each output net, so each table already holds
that load at the pin capacitance, and the chip adds it a second time. The
flow moves each table down by its own rise from the pin capacitance to the
pin capacitance plus 5 fF (``flow/model_anchor.py``), 1.6 to 16.2 ps at SS,
before the OCV is added. The table then gives the block's own timing of its
routed port net at the chip's 5 fF, and other loads follow the driver's
slope.

Block OCV in the model
~~~~~~~~~~~~~~~~~~~~~~

In the same session that writes a model, flat timing of the routed
database is run twice, both times with the sign-off input drivers: once
nominal and once with the derates of the functional SDC. For each port,
the slack lost to the derates (nominal slack less derated slack) is the
block's internal OCV on that port. It is measured for input setup, input
hold and output setup, and added to every value of that port's setup
constraints, hold constraints and clock-to-output delays. The nominal model
is kept beside the annotated one as an intermediate.

At SS the OCV is 4 to 64 ps on input setup, about 50 ps on input hold and
6 to 15 ps on output setup. It includes the derate of the budget's
reference register, which is why the latency file is nominal. The 10%
derate of the SRAM macros, which stands in for their missing slow and fast
views, is carried in the same way where a port path meets a macro.

The chip must not apply its own cell or net derate to the model's instance,
because the model already carries the block's OCV. It applies its own clock
uncertainty, and its derates to its own cells and wires as usual.

Hold constraints and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow model of run r26 gives ``prob_data[0]`` a hold constraint of
305 ps after ``clk`` at the pin (304 ps for a falling input), of which
48 ps is the block's OCV. The input must therefore hold its value for 305 ps after the
clock edge reaches the block's ``clk`` pin. This is met by the block's own
clock insertion delay. The chip builds its tree to the block's registers,
with the ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs as the
latency behind the pin, so the edge reaches the block's pin about one
insertion delay before it reaches the chip's own registers. A chip register
that launches ``prob_data[0]`` is clocked near the block's mean arrival, so
its data reaches the pin about 403 ps (the early latency at SS) after the
edge at the pin, before any wire or cell delay. This is about 98 ps past
the hold constraint, and the model check gives ``prob_data[0]`` the same
hold slack as flat timing within 1.7 ps (run r26). A chip that clocks the block's pin
late, for example by balancing the pin itself against its own registers and
ignoring the clock-tree-path arcs, would see every hold constraint of this
size as a real miss.

The clock pin and the chip's clock driver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` pin drives one cell, a ``BUFx12_ASAP7_75t_L`` placed 3 um
north of the pin (``clk_input_buffer``; Floorplan and power grid, section
Clock input buffer), which drives the root buffer of the tree. The chip's
clock driver therefore sees the buffer's input and a few um of wire,
1.49 fF, which the model gives as the pin's capacitance. Until release
1.0.2 the pin carried the routed net from the die edge to the root buffer,
110 um and 19.95 fF, whose delay a Liberty pin's lumped capacitance cannot
carry.

The model's clock arcs (clock-to-output, setup and hold, clock-tree paths)
are timed at the one slew that the specification's BUFx2 gives at the pin
(section Timing models); their tables are not indexed by the slew at the
clock pin. ``make clock-driver-report`` times four ``clk``-launched outputs
(``corr_data[0]``, ``corr_valid``, ``ovf_valid``, ``prob_ready``) with a
BUFx2, BUFx4 and BUFx12 on ``clk``, from the model in a one-instance
wrapper and from flat timing of the routed database and SPEF, both
nominal, with the 5 fF output load. On the frozen design of run r26, the
model's arrival is later than flat timing's by:

=============== =============== ===============
Driver on clk   SS              FF
=============== =============== ===============
BUFx2           0.09 to 0.26 ps 0.10 to 0.16 ps
BUFx4           0.37 to 0.53 ps 0.16 to 0.22 ps
BUFx12          1.34 to 1.52 ps 0.51 to 0.57 ps
=============== =============== ===============

A chip that drives ``clk`` with another buffer than the specification's
BUFx2, such as the last buffer of its own tree, sees the block's outputs
up to these figures later than they come (its hold checks on them are
optimistic by that much) and the block's input registers clocked as much
later (its setup checks on the block's inputs are optimistic by that
much). The figures are within the model check's tolerance, and the chip
may keep them as margin on the block's ports. On release 1.0.2's
databases, without the buffer, the same report gave 7.0 to 24.3 ps at SS
and 6.8 to 9.9 ps at FF.

Resets
~~~~~~

``rst_n`` and ``axi_rst_n`` are timed in the functional SDC by a
``set_max_delay`` from the port that ignores clock latency, and have no hold
check. ``write_timing_model`` turns this into a setup constraint against the
clock, which differs from the exception by the whole clock latency (290 to
490 ps at SS). The model's reset arcs must therefore not be used. The chip
times both resets from the block's netlist and SPEF views with the
functional SDC view, where the ``set_max_delay`` applies as written. The
model check lists both resets as left out, with this reason.

Shift mode
~~~~~~~~~~

No model is given for scan shift. Shift holds ``scan_en`` and
``scan_mode`` at 1, which opens the scan chains, bypasses the reset
synchronizers and forces every clock gate on, so its arcs differ from the
functional ones throughout. The chip times shift mode from the block's
netlist and SPEF views with the shift-mode SDC view, where the chains'
hold at the port registers is the check that matters at 100 MHz.

Model check and tolerance
~~~~~~~~~~~~~~~~~~~~~~~~~

The model check places each annotated model alone in a wrapper with the
same ports, reads the functional SDC as the chip would apply it (clocks,
30 ps setup and 8 ps hold uncertainty, BUFx2 drivers, 5 fF loads and
budgets), takes the derates off again and moves each budget to the block's
pin by the latency file. It compares, port by port, the worst input setup,
input hold and output setup slack with flat timing of the same database and
SPEF at the same corner under the sign-off SDC, derates included. Slacks on
both sides come from path queries, so a port that no constrained path
reaches is untimed on both sides, and a port timed on one side only fails.
The table gives the worst slack of each port group on each side.

Once both sides carry the same OCV and the same slews at the pins, the
difference left for a port has these sources:

* Load interpolation. The 5 fF load plus the block's net lies between two
  table points. The slope of the tables changes by at most 0.3 ps/fF across
  such an interval, so linear interpolation is within 0.2 ps.
* The driver's edge at a data pin. The model is timed with a ramp of the
  driver's slew at the pin, carried through the routed port net, where
  flat timing carries the driver's own waveform. The release 1.0.1 term
  for the whole input slew, 0.3 ps per ps of slew on the first cell behind
  the pin, bounds this: up to 3.5 ps at SS and 2.5 ps at TT and FF.
* The clock pins. The chip's driver delay into the model's lumped pin
  capacitance, and the ramp at the pin carried through the clock port net,
  differ from flat timing's driver through the routed net. With the clock
  input buffer the ``clk`` port net is a few um long and the difference is
  under 1.5 ps at SS (section The clock pin and the chip's clock driver).
  Both registers of a check that shares its clock with its budget see the
  same difference, and only the difference between their first branches
  remains, about 1 ps.
* Rounding of each figure to 0.01 ps, twice.

The tolerance is the sum, rounded up: 6 ps at SS and 4 ps at TT and FF.

Status
~~~~~~

In run r26 the model check passes on every port of both designs at SS, TT
and FF. The largest difference on any port is 2.58 ps at SS, 1.89 ps at TT and 1.23 ps at FF on the frozen design, and 3.00, 1.89 and 1.22 ps on the ECO design, all in the ``corr`` group, against
tolerances of 6 ps at SS and 4 ps at TT and FF, and the failing case (one
arc moved by 50 ps) fails on the moved arc alone.

Release 1.0.2 (run r24) failed on two ports, ``scan_in[15]`` and
``scan_out[15]``, at every corner on both designs, by 5.9 to 9.5 ps. They
belong to the scan chain of the ``axi_clk`` registers but are budgeted on
``clk``, so the clock-pin difference did not cancel on them. Then the
``clk`` pin carried 110 um of port net (19.95 fF): in the wrapper the BUFx2
driver reached the pin in 66.0 ps into the lumped pin capacitance and the
model carried the ramp on to the root buffer in another 14.5 ps, where
nominal flat timing gave the driver 76.9 ps through the routed net, so the
edge of ``clk`` reached the registers about 6.6 ps later in the wrapper.
The clock input buffer of release 1.0.3 shortens that net to a few um and
removes the cause. Release 1.0.1 (run r22) shipped models timed at an
ideal input edge and with the SDC's output load counted twice, which
failed with 296 to 364 findings a corner; both were corrected in release
1.0.2 (sections Output load and Timing models).
