Campion-MWPM specification
==========================

Campion-MWPM is one slice of the surface-code decoder chip. It takes problems of
up to 16 defects, clears easy pairs with a predecoder, and finds the
minimum-weight perfect matching of what is left, up to ten nodes, by trying all
945 matchings. What is visible at the ports and registers is in the interface
document. This document gives the units, their timing, the floorplan and the
clocking.

Targets
-------

================================ ============================================
Target                           Value
================================ ============================================
Core clock                       1.0 GHz at SS, 0.63 V, 100 C, with OCV
AXI clock                        500 MHz, synchronous divide-by-two of ``clk``
Scan shift                       100 MHz
Setup and hold uncertainty       30 ps and 8 ps
Input and output budgets         450 ps on ``prob_*``, 350 ps on ``ovf_*``,
                                 500 ps on ``corr_*``, 1.1 ns on ``s_axi_*``
SLVT share                       at most 28% of instances
Starting utilization             46%
Routing layers                   signals on M1 to M7, M8 and M9 for power
Static IR drop                   3% on VDD and on VSS
Latency                          50 cycles without bank conflicts
Sustained rate                   one ten-node problem every 12 cycles
Running minimum                  compare and update in one cycle
================================ ============================================

Units
-----

================ ======================== ===================================
Unit             Module                   Cycles on the latency path
================ ======================== ===================================
Input and queue  ``input_queue``          4
Predecoder       ``predecoder``           2 when nothing is removed, 12 at
                                          most
Dispatch         ``dispatch``             2
Gather           ``gather``               3 + issue cycles (6 without bank
                                          conflicts) + 5
Enumerator       ``enumerator``           9 issue + 2
Comparator tree  ``min_tree``             4 + 1
Assembly         ``assembly``             2
================ ======================== ===================================

The sum for a problem without bank conflicts is 40 cycles when the predecoder
removes nothing and 47 after two step 2 rounds. After three rounds (15 or 16
defects) it is 50 cycles, exactly the latency target. The bench's latency run
holds eight such problems, each with six words on its busiest bank. In the
bench check at commit 900ba1e (``signoff run signoff/campion_mwpm.toml --only
bench``) every one of them measures 50 cycles, the longest latency of the run.

Clock-gated registers use ``clock_gate``, the SRAMs ``queue_ram`` and
``bank_ram``, and the resets ``reset_sync``. These wrappers hold every kit cell
and macro that the RTL names.

Size
~~~~

``LANES`` is 105. It can take only 105 or 53, and 53 lanes take 18 enumeration
cycles, which puts the interval above 12 and the latency above 50 cycles. The
planned size follows the first full synthesis: about 88,000 cells before port,
hold and clock-tree buffers, of which the gather takes more than half. A run at
53 lanes saved only 5,800 cells. The run record of the first synthesis gives
the count by unit.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit b531e59, the last change that the global route of
run r3 asked for. A later RTL change needs a reason from a report, a review or
a failing test, and its run record names it.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All internal streams are valid/ready unless noted. Arrays are packed with
element 0 in the low bits.

``input_queue`` to ``predecoder``: ``queue_valid``, ``queue_ready``,
``queue_word[207:0]``.

``predecoder`` to ``dispatch``:

===================== ====== =================================================
Signal                Width  Meaning
===================== ====== =================================================
``pre_valid``         1      Result valid
``pre_ready``         1      Dispatch takes it
``pre_word``          208    The problem word as received
``pre_overflow``      1      Node count above 10 after predecoding
``pre_error``         1      Malformed problem
``pre_present``       16     Defects still present (none for a malformed
                             problem)
``pre_partner``       80     Partner code per slot: the predecoded partner for
                             removed slots, 31 for all others
``pre_check``         96     Check index per slot (6 bits each), after the turn
``pre_round``         64     Round per slot (4 bits each)
===================== ====== =================================================

``dispatch`` to ``gather`` (exact problems):

===================== ====== =================================================
Signal                Width  Meaning
===================== ====== =================================================
``exact_valid``       1
``exact_ready``       1
``exact_kind``        20     Node kind per node, 2 bits: 0 defect, 1 boundary,
                             2 dummy
``exact_check``       60     Check index per node, 6 bits
``exact_round``       40     Round per node, 4 bits
``exact_slot``        40     Slot of each defect node, 4 bits
``exact_partner``     80     Partner codes from predecoding (31 elsewhere)
``exact_meta``        12     {error, type, patch, tag}: bit 11 error, bit 10
                             type, bits 9:5 patch, bits 4:0 tag
===================== ====== =================================================

Check, round and slot are 0 for boundary and dummy nodes.

``dispatch`` also drives the ``ovf_*`` port from a two-entry buffer.

``gather`` to ``enumerator``: ``set_valid``, ``set_ready``,
``set_weight[269:0]``, 45 six-bit weights in pair order (0,1), (0,2) ... (0,9),
(1,2) ... (8,9). On the same transfer the gather pushes a record into
``record_fifo``: ``record_push``, ``record_data`` (the exact problem's kind,
slot, partner and meta fields and the 45-bit fold mask in pair order, packed as
{fold, meta, partner, slot, kind} with kind in bits 19:0, 197 bits), and it
transfers only while ``record_full`` is low.

``enumerator`` to ``min_tree``, one beat per issue cycle with no back-pressure:
``lane_valid``, ``lane_first``, ``lane_last``, ``lane_cycle[3:0]`` (k, 0 to 8),
``lane_pair_weight[5:0]`` (weight of node pair (0, k+1)),
``lane_base[6:0]`` (matching index of lane 0, which is 53 in the second beat of
each first pair at 53 lanes and 0 otherwise), ``lane_sum[LANES*8-1:0]``. At 53
lanes the last lane of a second beat has no matching and reads 255, so it never
wins. The enumerator starts a problem only while ``credit`` from ``assembly`` is
high.

``min_tree`` to ``assembly``: ``result_valid``, ``result_weight[8:0]``,
``result_cycle[3:0]``, ``result_lane[6:0]``. ``assembly`` pops the record FIFO on
each result, one cycle after it, and drives ``corr_*`` from a four-entry buffer.

``core_regs`` to ``gather``, the table access port: ``table_request``,
``table_write``, ``table_word[10:0]``, ``table_wdata[47:0]``, ``table_done``,
``table_rdata[47:0]``; and the boundary table: ``boundary_write``,
``boundary_index[5:0]``, ``boundary_wdata[3:0]``, ``boundary_rdata[3:0]``. The
request, write flag, word and write data are held until ``table_done``, which
rises four edges after the request with the bank free. ``boundary_rdata`` is the
weight at ``boundary_index`` two cycles after the index, and a
``boundary_write`` reaches its entry on the second edge after it rises.

``axi_slave`` to ``core_regs``, a four-phase handshake between the AXI and core
domains: ``access_request``, ``access_write``, ``access_addr[15:0]``,
``access_wdata[31:0]`` from the AXI side; ``access_ack``, ``access_resp[1:0]``,
``access_rdata[31:0]`` and ``core_in_reset`` from the core side. An access
whose request falls before its acknowledge (after an AXI reset) is finished in
the core without an acknowledge.

Matching order
~~~~~~~~~~~~~~

In cycle k (0 to 8) the enumerator fixes node pair (0, k+1). The other eight
nodes keep their order and are renumbered 0 to 7. Each of the 28 weights among
them is chosen from nine by k. Lane l sums the four pairs of the l-th matching of
eight nodes in canonical order. Matching index ``105 k + l`` is then the
canonical index among the 945 matchings of ten nodes. The comparator tree keeps
the lower lane on a tie, and the running minimum updates only on a strictly
lower total, so the first matching in canonical order wins a tie.


Clocks and resets
-----------------

``clk`` clocks every unit but the AXI4-Lite slave, which runs on ``axi_clk``.
``axi_clk`` is a synchronous divide-by-two of ``clk`` whose rising edges fall on
every other edge of ``clk``. The two clocks are timed together, and every path
between them is an ordinary 1 ns path. Only levels cross between the domains,
because a one-cycle pulse of ``clk`` can fall between two ``axi_clk`` edges and
a level of ``axi_clk`` is seen on two ``clk`` edges.

Each domain has one ``reset_sync``:

- The two synchronizer flops clear asynchronously when the reset pin falls and
  release on the second edge after it rises. Their output gates the ready and
  valid outputs of that domain at once (``prob_ready``, ``ovf_valid``,
  ``corr_valid``, or the AXI readies and valids).
- Two plain flops follow and give the synchronous reset of the domain's logic
  and of every clock-gate enable that must reset. Both edges of this reset
  therefore land on clock edges, and a write in progress always completes
  whole.
- In scan mode the pin bypasses both outputs.

In the two cycles between the asynchronous gating and the synchronous reset,
the logic keeps running behind the gated port. It can load a word that the
gated ``prob_ready`` refused, or count a transfer that the gated valid
masked. The synchronous reset clears all of it two edges later, counters
included, so nothing of it is ever visible. Retained state (the weight banks
and the boundary table) is written only by accesses that reached the core
before its synchronous reset.

Only control flops are reset. Data registers are loaded before the flag that
marks them valid, so they carry no reset, and their clock gates need none.

In shift mode both clocks run at 100 MHz in phase, ``scan_en`` and ``scan_mode``
are 1, every clock gate passes the clock through its test enable, and the
synchronizers are bypassed. The flow's own constraints leave ``scan_en`` free,
so that shift paths behind clock gates get hold repair; the sign-off modes hold
it at 0 or 1.

Clock trees
-----------

The core tree is rooted at the ``clk`` pin, and the clock pins of the SRAM
macros hang on the register tree. ``axi_clk`` has a small tree of its own,
balanced to the core tree, because the paths between the two clocks are timed
in one core cycle and see any offset between the trees as skew. The limits
hold at the SS and FF corners for the late arrival of the rising edge at every
register and macro clock pin.

============================ ================================================
Quantity                     Limit
============================ ================================================
``axi_clk`` tree balance     Mean insertion delay within 30 ps of the mean
                             of the ``clk`` tree, either way
Port registers               Arrival within 30 ps of the mean of their own
                             clock, for the registers that a port reaches, or
                             that reach a port, on ``prob_*``, ``ovf_*``,
                             ``corr_*`` and ``s_axi_*``
Insertion delay and skew     Reported for each clock, with no limit of their
                             own
============================ ================================================

Floorplan
---------

The outline is a square with its north-east quarter notched out for the greedy
decoder. The floorplan follows the data flow: problems enter on the west edge
and queue in the west leg, the predecoder fills the rest of that leg, and the
gather, enumerator, comparator tree and correction assembly meet in the
south-west quadrant where the legs join. Four weight banks stand on the north
edge of the west leg and four on the east edge of the south leg, each four as
two mirrored pairs whose pin sides face a shared channel. No bank is turned by
90 degrees, because every fin and gate of the process runs one way. The
floorplan and power grid note gives the channels, the pin edges and the grid.

The final outline is a square die of 237.6 um by 237.6 um. The notch is its
north-east quarter, from (118.8, 118.8) um to the die corner, and the core is
inset by 2.16 um from every edge, the notch edges included. It is derived from
46% starting utilization of the frozen netlist as follows:

- The frozen RTL synthesizes to 11,393 um2 of standard cells (88,871 cells),
  and the nine macros take 7,174 um2, so 46% needs an L-shaped core of
  40,363 um2.
- For a die side S and margin m, the L has an area of (S - 2m)^2 - (S/2)^2.
  With m = 2.16 um this gives S = 237.7 um.
- S is a multiple of 4.32 um, so that the notch corner S/2 lies on both the
  row grid (0.27 um) and the M4 track grid (0.048 um). Of those sides, 237.6
  um starts nearest 46%:

  ======== ============= ====================
  Side     L-shaped core Starting utilization
  ======== ============= ====================
  233.28   38,818 um2    47.8%
  237.6    40,306 um2    46.1%
  241.92   41,822 um2    44.4%
  ======== ============= ====================

The first full synthesis (10,922 um2) had given 233.28 um, on which the
frozen netlist starts at 47.8%.

Unit notes
----------

Each unit has a note of its own with its stages, registers and cycle counts:
the input stage and queue, the predecoder, dispatch, the gather, the
enumerator, the comparator tree and running minimum, the record FIFO,
correction assembly, and the AXI slave and core registers.
