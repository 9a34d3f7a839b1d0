Crossbar matrix
===============

The first full pass (run r4c, ``07-first-full-pass-r4c.rst``) could not be
routed: global route left 255 gcells of overflow after ten congestion
iterations, detailed routing kept 64,052 markers after three rounds, and the
worst paths ran from the late bank data registers into the crossbar. Run r5
places the crossbar as a matrix and takes the frozen RTL (commit b531e59)
with the flow of commit 8740364 through global route.

Cause
-----

The placed database of r4c was routed globally again, and for every
net that crosses the hot region of the congestion map (x from 110 to 200 um,
y from 20 to 120 um) the part of its bounding box inside the region was
summed. Nets are grouped by the register that drives them, through
buffers::

   demand (um)  share   nets  fanout  driver
      165,881   42.1%  1,920     8.0  u_gather.bank_word_late[]
       45,638   11.6%  2,168     8.9  u_gather.u_crossbar.select_offset[][]
       14,695    3.7%    365     8.3  u_enumerator.rest_weight[]
        9,739    2.5%    354     4.9  u_gather.u_crossbar.select_bank[][]

Each of the 384 data bits feeds one AND-OR term in every one of the 45
pairs. The placer had put the terms of each pair together, so the buffer
tree of every data bit spread over the whole crossbar, about 86 um of
bounding box per buffered net. Synthesis had already buffered those nets
(3,570 buffers), without regard to where the loads would be placed.

Fix
---

``flow/crossbar_place.py`` runs before global placement (floorplan notes,
section Crossbar matrix). It removes the synthesis buffers inside the 180
capture cones, puts each pair's cone in a column of its own and each data
bit on a row, and locks the 12,600 cells during global placement. Repair
then buffers the data nets along their rows.

The same commit turns on what the first pass had left off because the route
did not converge: repair after global route, the trunk rule on 422 clock
nets, detailed routing until no marker is left (at most 24 rounds) and
repair on the routed wires.

Results
-------

``make congestion`` on the placed databases, four congestion iterations and
an adjustment of 0.25 on every layer::

   r4c  Total  5102623  2273994  44.57%  18 / 16 / 11024   wirelength 1525415 um   WNS -386.4
   r5   Total  5102802  1514132  29.67%   4 /  0 / 11      wirelength 1063647 um   WNS  -95.9

Global route stage of r5, trunk rule on, after repair::

   Total          5886105       1565597           26.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1095290 um
   CORNER slow setup WNS    -34.3 TNS     -211.3  hold WNS     11.7 TNS        0.0
   CORNER fast setup WNS    169.0 TNS        0.0  hold WNS      3.3 TNS        0.0
   PORT REGISTERS 795, 9 outside 30 ps, worst +31.6 ps

======================== ============ ============
Figure                   r4c          r5
======================== ============ ============
Placed WNS (ideal)       +1.8 ps      +2.1 ps
Clock tree WNS at SS     -50.0 ps     -36.6 ps
Global route overflow    255 gcells   0
Global route wirelength  n/a          1,095 mm
Global route WNS at SS   -416.0 ps    -34.3 ps
Global route hold        -31.4 ps     +3.3 ps
Global route runtime     over 75 min  9.5 min
======================== ============ ============

The r4c global route ran without the trunk rule and without repair, and r5
with both, so the two rows of slack differ in more than the placement.

Open after this run
-------------------

- Nine port registers (``corr_valid_raw``, ``ovf_valid_raw``,
  ``u_assembly.above``, ``u_assembly.reserved``, ``u_dispatch.tail_valid``)
  stand 30.7 to 31.6 ps after the mean arrival, over the project's 30 ps.
- The worst setup path at the clock-tree stage ends on the enable of an
  assembly clock gate (``u_assembly.g_entry[3].g_tail.u_gate.u_icg/ENA``),
  as in r4.
- The netlist of r5 is the one whose register names the rtl check cannot
  pair. Commit 9f1af36 changes synthesis for that, so the next run starts
  from synthesis again.
