Register names, port registers and layer use
============================================

Run r6 builds the frozen RTL (commit b531e59) from synthesis again, with the
flow of commit 8fc0a0b. It differs from r5 (``08-crossbar-matrix-r5.rst``)
in two ways. Synthesis now maps unpacked arrays before the memory passes,
and the clock-tree stage moves late port registers one level up the tree.
Run r7 takes the clock-tree database of r6 into global and detailed routing
with new layer adjustments (commit aa260fa).

Register names
--------------

The rtl check of the first full pass could not pair 136 registers. Yosys
keeps an unpacked array such as ``logic [7:0] select_bank [45]`` as a
memory, and the memory passes merged its fixed-address write ports into wide
words, so the flops took the word's name::

   RTL register          name in the r4c netlist
   select_bank[1][0]     select_bank[0][8]
   stage_bank[1][0]      stage_bank[0][3]
   position[8][0]        position[1][0]

Five arrays of the crossbar and the dispatcher were affected, and the
registers that they feed could then not be proved either. ``flow/synth.tcl``
now runs ``memory_collect`` and ``memory_map`` right after reading the RTL,
so every element keeps its own name. On an unscanned netlist of this
synthesis, written to a database of its own, ``signoff run --only rtl``
passes all 7 items (10,615 of 10,640 registers proved, the other 25 in 64
random runs of 20,000 cycles), against 136 registers not proved on the
netlist of r4c. The final netlist of a routed pass, which carries the scan
flops, has not been through the check yet.

========================= ============ ============
Synthesis                 r4           r6
========================= ============ ============
Cells                     88,553       88,871
Area                      18,387 um2   18,413 um2
Flops                     10,474       10,474
WNS at SS, no wires       +164.0 ps    +164.0 ps
========================= ============ ============

Port registers
--------------

At the clock-tree stage of r5, nine port registers on one leaf buffer
(``clkbuf_leaf_230_clk_regs``, among them ``corr_valid_raw`` and
``u_assembly.above``) stood +34.3 ps from the mean arrival, over the
specification's 30 ps. ``balance_port_registers`` now moves a register more
than 20 ps late from its leaf buffer to the net that drives that buffer,
before it buffers the early ones::

   r5   PORT REGISTERS 795, 9 outside 30 ps, worst +34.3 ps
   r6   PORT REGISTERS LIFTED 13
        PORT SKEW BUFFERS 223
        PORT REGISTERS 795, 0 outside 30 ps, worst -19.8 ps

============================ ============ ============
Figure                       r5           r6
============================ ============ ============
Placed WNS (ideal clocks)    +2.1 ps      +1.5 ps
Clock tree WNS at SS         -36.6 ps     -16.6 ps
Clock tree hold              +3.7 ps      +6.1 ps
Port registers outside 30 ps 9            0
Global route overflow        0            0
Global route WNS at SS       -34.3 ps     -12.9 ps
Global route hold            +3.3 ps      +6.0 ps
============================ ============ ============

The worst path at the clock-tree stage of r5, from ``corr_ready`` into the
enable of an assembly clock gate, is no longer among the worst of r6. Its
input delay counts from the mean arrival of the port registers, which the
late ones had pulled up.

Detailed routing of r6
----------------------

The first round of detailed routing on r6 took 65 minutes at 12 threads, with
a peak of 35.7 GB, and ended with 73,893 markers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      454   1911      0   5437      0   2118      0   1077
   Short                0   6604    388   3992     71   1410    108    613
   eolKeepOut           0  18875      0   5858      0   3733      0    737
   Total wire length on LAYER M2 = 197882 um.
   Total wire length on LAYER M3 = 358445 um.
   Total wire length on LAYER M6 = 52934 um.
   Total wire length on LAYER M7 = 8020 um.

Half of the markers sit on M2, at the cell pins, and M6 and M7 carried 7%
of the wire. Global route had filled M2 and M3 to 45% and M7 to 1.5%, since
it gave up only 25% of M2 and 10% of the layers above. The second round was
stopped after 8 minutes, at 10%, in favour of r7.

Layer adjustments of r7
-----------------------

``GRT_ADJUSTMENT_M2`` is now 0.50 and the new ``GRT_ADJUSTMENT_M3`` 0.40,
with 0.10 above. On the clock-tree database of r6, before repair::

   Layer   r6 demand   usage    r7 demand   usage
   M2        389,854   44.7%      285,055   49.2%
   M3        612,648   44.8%      463,218   51.9%
   M4        288,518   28.7%      343,457   34.2%
   M5        176,483   16.8%      295,346   28.1%
   M6         86,849   11.9%      121,562   16.6%
   M7         12,752    1.5%       46,772    5.5%

Neither has overflow. The usage of M2 and M3 rises, since their capacity
falls by more than their demand.

After repair, global route of r7 ends as follows, against -12.9 ps and
+6.0 ps for r6::

   Total          5115289       1572534           30.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1103968 um
   CORNER slow setup WNS     -9.5 TNS      -50.3  hold WNS      2.3 TNS        0.0
   CORNER fast setup WNS    198.0 TNS        0.0  hold WNS     -2.9 TNS       -6.1
   PORT REGISTERS 795, 0 outside 30 ps, worst -20.2 ps

The 2.9 ps of hold at FF are left to the repair on the routed wires.

Detailed routing of r7
----------------------

The first round took 52 minutes at 12 threads (65 for r6) and ended with
50,680 markers, against 73,893::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      476    922      0   2693      0   2260      0   1305
   Short                0   2577     91   1038     42   1355    138    864
   eolKeepOut           0  12952      0   1882      0   3512      0    736
   Total wire length on LAYER M2 = 157376 um.
   Total wire length on LAYER M3 = 282730 um.
   Total wire length on LAYER M6 = 72852 um.
   Total wire length on LAYER M7 = 25555 um.

================================ ============ ============
First round of detailed routing  r6           r7
================================ ============ ============
Markers                          73,893       50,680
Markers on M2                    35,872       22,921
Shorts                           13,262       6,255
Runtime at 12 threads            65 min       52 min
Wire on M6 and M7                61 mm        98 mm
================================ ============ ============

The end-of-line keep-out on M2 is still the largest group (12,952), at the
cell pins. The second round reported 40,774 markers at 40% of the block
after 32 minutes, and was stopped there to end the session, so no run after
r4c has a routed database yet.

Next
----

- Route r7 to zero markers. At 52 minutes for the first round, the later
  rounds over fewer markers, and the ECO stage's own round, this takes most
  of a session before the sign-off run (about 90 minutes) can start.
- If the end-of-line keep-out on M2 does not clear, give the densest cells
  placement padding, or lower the placement density, before the next
  global placement.
- Check the final netlist of the new synthesis with the rtl check, and
  close R5 and R10 on the routed block.

