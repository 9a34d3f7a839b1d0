Gather
======

The gather turns the ten-node list from dispatch into the 45 six-bit pair
weights of one slot set. It computes the table word of every pair of two
defects, reads each distinct word once from the eight weight banks, sends the
whole 48-bit word to every pair that uses it, and lets each pair pick its own
round offset. The boundary weights come from 60 four-bit flops. A last stage
applies the fold and loads the set register, which is the second slot set of
the enumerator's double buffer.

Problems move through seven register groups. The node and pair groups hold the
same problem, and the stage group always holds the problem of the address or
the select group, so up to four problems are in the unit at once.

=============== ===================================== =====================================
Group           Registers                             Loaded
=============== ===================================== =====================================
Node            check, round and kind per node,       on the transfer from dispatch
                slot, partner and meta
Pair            triangle number per node, lower-check on the edge after the transfer
                flag, need and leader per pair
Address         one-hot bank and row per pair,        when the pair group is loaded, the
                round per node                        scheduler is free and the set
                                                      register is free or being taken
Stage           bank number and round offset per      two cycles after the address group
                pair, both binary
Select          one-hot bank and one-hot round        three cycles after the address group
                offset per pair
Fold            boundary weight and kind per node,    when the previous problem folds, or
                slot, partner and meta                when the group is empty
Set             45 weights, fold mask, record         on the fold
=============== ===================================== =====================================

``exact_ready`` is high while the node group is empty. It is a register output
and does not depend on ``set_ready``.

Pipeline
--------

The pair group is loaded on the edge after the transfer and the address group
one edge later at the earliest. Reads start in the cycle after the address
load. A read issued in cycle c reaches the pair registers on edge c + 5,
through the read register, the macro, the bank data register and the late data
register.

================ ============================================ ===============================
Stage            Logic in front of its registers              Registers
================ ============================================ ===============================
Transfer         none                                         node group
Pair             triangle number per node, check compares     pair group
                 and leaders
Address          min and max check, 11-bit add, bank decode   address group, pending leaders
Issue            first pending leader per bank, row select    read register and its copy in the
                                                              scheduler, pending leaders
Macro            bank and row match per pair, table grant     served pairs
                 and table mux (the macro reads)
Data             macro read data                              bank data registers (48 bits),
                                                              served pairs
Late data        wire to the crossbar                         late data registers (48 bits),
                                                              served pairs
Capture          8 banks into 45 pairs, offset select         pair registers (4 bits)
Fold             B(a) + B(b), compare, weight select          set register
================ ============================================ ===============================

The boundary lookup (a 60:1 select per node) sits in front of the fold group
and reads the node group, so it is timed from local flops and not from
dispatch.

From the edge at which ``exact_valid`` rises, ``set_valid`` rises after
3 + N + 5 edges, where N is the number of issue cycles. N is the largest number
of distinct words on one bank. A problem without a pair of two defects (a
malformed problem, or one defect and the boundary) has no reads but still
takes one scheduler cycle, so it counts as N = 1.

Scheduler
---------

Two pairs share a word when their checks are equal as unordered pairs. The
address stage compares the checks of the 45 node pairs and marks the leader of
each distinct word, its first pair in pair order. With the defect nodes grouped
by check, a leader is a pair of the first nodes of two groups, or the first two
nodes of one group. This takes 45 six-bit compares instead of 990 word
compares.

Only leaders are pending. Each issue cycle, every bank takes its first pending
leader in pair order, reads that row and clears the leader. The first pending
leader is found with a Sklansky prefix OR per bank, so the loop from the
pending flops back to themselves is about ten gate levels. N is then the
number of leaders on the busiest bank, which is the largest number of distinct
words on one bank. All pairs on one word (45 of them when ten defects sit on
one check) take one read.

A pair is served when the read register holds a problem read of its row on
its bank. This match is made one cycle after the read was chosen, outside the
loop, and the served vector then follows the read through three more registers
to the capture enables. The match reads a copy of the read register (read flag
and row) kept in the scheduler, because each row bit feeds 45 pairs. Both
registers load from the same selects, so synthesis may merge them. A finish
token follows the same path and sets ``gathered`` on the edge of the last
capture.

The read register drives the macros through the table mux, and no other
address register sits in the bank channels. It is placed between the scheduler
and the banks, so the prefix and row select take one cycle, and the next cycle
carries the wire to the bank channel, the table mux and the macro's 50 ps
setup. Before, each bank had its own address register fed through the table
mux, and at the global route of run r3 the row registers failed by 44.8 ps and
the enable and write registers by 32.9 and 32.7 ps. Moving the register in
front of the table mux costs no cycle.

The cycle after the last read of a problem has no reads, since the next problem
is loaded at its end. A table access therefore never waits longer than one
gather.

Crossbar
--------

Each pair register (4 bits) has its own clock gate, enabled by its served bit.
Its input is a one-hot AND-OR selection over the eight late data registers.
The 12 offsets are selected inside each bank word first and the bank second,
which maps onto AOI22 and AOI222 cells. The select group holds the bank and the
offset one-hot (20 flops per pair), so no decoder sits between a select flop
and its 32 AND terms.

Each bank has a second read-data register, the late data register, with its
own clock gate. It carries the word from the bank channel to the crossbar, so
the crossbar sees local flops. The table port still reads the first data
register. At the global route of run r3 the captures failed by 71.8 ps from
the bank data registers, which had the whole crossing and the select in one
cycle.

The stage group registers the bank number (3 bits) and the round offset
(4 bits) of each pair in binary, two cycles after the address load, while the
address group still holds. The next address load comes three cycles after a
load at the earliest, because the pair group must take the next problem first.
The select group decodes the stage group into its one-hot registers three
cycles after the address load. It sits among its loads, so only a decoder lies
in front of it. Without the stage group, the offset subtraction from the round
registers failed by 62.7 ps at the global route of run r3.

The select group loads on the edge of the previous problem's last capture at
the earliest, and two edges before the first capture of the new problem. A
problem with no reads captures nothing, so its selects are never used.

Fold and set
------------

========================== ====================================== =========
Pair                       Weight                                 Fold bit
========================== ====================================== =========
defect a, defect b         B(a) + B(b) when below W, otherwise W  set when below W
defect and boundary        B of the defect                        0
dummy and dummy            0                                      0
dummy and anything else    63                                     0
========================== ====================================== =========

Kind 3 is treated as a dummy. The pair registers are shared by consecutive
problems, so a problem must fold before the next problem's first capture. The
load rule of the address group guarantees this: a problem starts only
while the set register is empty or being taken. The previous problem then finds
the set register free on the edge after its last capture, which is at least one
edge before the new problem's first capture. In a stream this costs nothing,
since the enumerator's ten cycles per set are longer than the gather's N + 1.

``set_valid`` is the set flag gated by ``record_full``, and ``record_push`` is
the transfer, so the set and its record always move together.

``record_data`` holds, from bit 0, kind (20 bits), slot (40), partner (80),
meta (12) and the fold mask (45) in pair order.

Table port and boundary table
-----------------------------

The table port comes from the register block in the AXI corner, so the
gather registers it on the way in (``table_request``, ``table_write``,
``table_word`` and ``table_wdata``) and on the way out. A table access is
granted in a cycle in which the registered request is high, the read register
holds no problem read of the addressed bank, and the port is not already busy.
With the bank free the grant comes in the cycle after the request rises. The
grant drives the addressed macro through the table mux in its own cycle, and
``table_done`` is high in the third cycle after the grant, four edges after the
request rose. The registered request makes an access one cycle longer than
with the unregistered port. For a read, ``table_rdata`` is a register that
takes the bank data register of ``table_word[2:0]`` on the edge that raises
``table_done``. The write data goes to the macros from its registered copy.

The register block holds the request, word and data until it sees
``table_done``, so the registered copies stay aligned with the grant. The port
stays busy until the registered request falls, so that a held request is
granted once. The registers on both sides were added after the global route of
run r3, where the bank row and enable registers, fed from the register block
and the scheduler in one cycle, failed by 44.8 and 32.9 ps.

The boundary table registers the write flag, index and weight from the
register block next to its entries, and an entry takes its weight on the
second edge after ``boundary_write`` rises. The boundary weights are looked up
once per problem, on the edge that loads the fold group, so an entry written
on that edge is seen by the next problem.

For ``BOUNDARY`` reads the table returns ``boundary_rdata``, the entry at the
registered index, from a 4-bit register that is loaded two edges after the
index changes. Indexes 60 to 63 read 0. Only 11 bits now cross the block
toward the table and four come back. Before, the register block selected its
weight from all 240 table bits, and at the global route of run r3 that select
failed by 106.5 ps into ``access_rdata``, and the entry clock-gate enables by
29.3 ps.

Registers, clock gates and resets
---------------------------------

================================ ===== ================================
Registers                        Flops Clock gate enable
================================ ===== ================================
Node group                       252   transfer
Pair group                       245   edge after the transfer
Address group                    760   address load
Stage group                      315   address load, two cycles later
Select group                     900   address load, three cycles later
Pair registers                   180   served bit, one gate per pair
Bank data registers              384   macro read data valid, one per bank
Late data registers              384   late valid, one per bank
Table read data                  48    third step of a table access
Fold group                       192   fold group load
Set register and record          467   fold
Boundary table                   240   write to the entry, one per entry
Read register and its copy in    144   none
the scheduler
Data valid flags                 16    none
Served pipeline                  135   none
Table port and boundary port     75    none
registers, boundary read weight
Pending leaders, needed pairs    109   none
and control
Total                            4,846
================================ ===== ================================

The unit has 129 clock gates: 45 for the pair registers, 60 for the boundary
entries, 16 for the two data registers of the banks, and one each for the
node, pair, address, stage, select, fold and set groups and the table read
data.

Only the control flops reset: the valid flags of the groups, the pending
leaders and needed pairs, the scheduler busy flag, the finish and load tokens,
the read flags of the read register and of its copy, the data valid flags of
the banks, the pair-group token, and the table port state with the
registered request. The data groups are loaded before their flag is set. The
served pipeline has no reset, because served is low while the needed pairs are
clear, which flushes it within three cycles of reset. The registered write flag
of the boundary table has no reset either. It follows ``boundary_write``,
which resets, so it is low from the second edge of a reset. The banks and the
boundary table keep their contents through a core reset.

Size and timing
---------------

The crossbar is the bulk of the unit. Its function alone is 45 pairs times 4
bits times 96 sources, 17,280 AND terms, because any bank can serve any pair at
any offset. The boundary lookup is ten 60:1 selects of 4 bits, the
``BOUNDARY`` read is one more, and the
scheduler has eight 45-pair prefix trees and row selects plus the 8:1 row match
per pair.

The unit was synthesized with the flow's own synthesis script (LVT and RVT at
SS, delay-oriented ABC script, no xp sizes) and, for comparison, with a plain
Yosys mapping onto the RVT SS libraries that may use the xp sizes. Both are
without placement or wires.

=================== ============== ===================== ======================
Part                Flow script    of which buffers      Plain Yosys mapping
=================== ============== ===================== ======================
Whole unit          47,223 cells   8,135                 not repeated
Crossbar            29,838         3,314                 about 14,000
Scheduler           9,666          1,143                 about 7,500
Boundary table      5,924          675                   about 2,700
=================== ============== ===================== ======================

The part rows are from the version before the pair group and the one-hot
selects were added, and they were not repeated. The flow script's count for
the whole unit holds 3,975 flops and 119 clock gates. The whole-unit row is
from the version before the changes after run r3, which add the stage group,
the late data registers, the table read data register, the table and boundary
port registers and one served stage, and move the bank address registers in
front of the table mux (870 flops and 10 clock gates more by count of the
RTL). It was not repeated either. The unit was
planned at 15,000 cells. The crossbar mapping depends strongly on the ABC
script, since with static selects it needs only AND-OR logic, and an
area-oriented mapping of this one unit would save most of the difference.

With ideal clocks and no wires the worst setup slack is 362 ps at 1 ns (30 ps
uncertainty, 100 ps input delay), with 15 cells on the worst path. The first
placement lost about 175 ps against this figure on the gather paths, so
every gather path is kept at about 15 cells or fewer. The worst paths now end at the
bank row registers (prefix, row select and table mux, 362 ps), the address
group (select and 11-bit add, 367 ps), the issued-row copies and the pending
leaders (380 ps). These figures are from before the changes after run r3.

On the wire estimates of the global route of run r3, gather paths that fit at
placement failed on their wires from the bank data registers and into the
crossbar selects and the bank address registers. The read register, the late
data registers, the stage group and the table port registers take those wires
into cycles of their own. Only the late data registers lie on the latency
path, so the cost is one cycle (3 + N + 5 edges instead of 3 + N + 4). The
changed unit has not yet been through the flow.

Throughput
----------

In the unit testbench, over random ten-defect problems, the busiest bank holds
7.70 distinct words on average. With an enumerator that takes a set every
cycle, the gather delivers a set every 8.75 cycles. With the enumerator's ten
cycles per set the interval is exactly 10. These figures were measured before
the changes after run r3, which lengthen the pipeline but not the issue loop,
and they have not been measured again at the unit. On the whole block at
commit b531e59 the ``workload`` run of the top-level testbench gives one
problem every 9.03 cycles.
