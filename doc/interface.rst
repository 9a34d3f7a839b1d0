Campion-MWPM interface
======================

Campion-MWPM takes decoding problems from the syndrome aggregator, removes easy pairs
with a predecoder, and solves what is left by exhaustive minimum-weight perfect
matching over at most ten nodes. It answers each problem with one correction word.
A problem that still has more than ten nodes after predecoding leaves unchanged on
the overflow port. Configuration and the weight tables are written over AXI4-Lite.

This document gives everything that is visible at the ports and registers. The
reference model in ``model/`` follows it bit for bit.

Ports
-----

Every port is synchronous to ``clk`` unless the table says otherwise.

================== ===== ====== ==============================================
Port               Dir   Width  Description
================== ===== ====== ==============================================
``clk``            in    1      Core clock, 1.0 GHz
``axi_clk``        in    1      AXI clock, ``clk`` divided by two, rising edges
                                aligned with every other rising edge of ``clk``
``rst_n``          in    1      Core reset, active low, asynchronous assertion
``axi_rst_n``      in    1      AXI reset, active low, asynchronous assertion
``prob_valid``     in    1      Problem valid
``prob_ready``     out   1      Problem ready
``prob_data``      in    208    Problem word
``ovf_valid``      out   1      Overflow problem valid
``ovf_ready``      in    1      Overflow problem ready
``ovf_data``       out   208    Overflow problem word, equal to the received word
``corr_valid``     out   1      Correction valid
``corr_ready``     in    1      Correction ready
``corr_data``      out   96     Correction word
``s_axi_*``        both         AXI4-Lite slave on ``axi_clk``, 16-bit
                                addresses, 32-bit data (``awaddr``,
                                ``awprot``, ``awvalid``, ``awready``,
                                ``wdata``, ``wstrb``, ``wvalid``, ``wready``,
                                ``bresp``, ``bvalid``, ``bready``, ``araddr``,
                                ``arprot``, ``arvalid``, ``arready``,
                                ``rdata``, ``rresp``, ``rvalid``, ``rready``)
``scan_en``        in    1      Scan shift enable, 0 in functional mode
``scan_mode``      in    1      Scan mode, 0 in functional mode
``scan_in``        in    16     Scan chain inputs
``scan_out``       out   16     Scan chain outputs, driven low until scan insertion
================== ===== ====== ==============================================

The three streaming ports use valid/ready. A transfer happens on a ``clk`` edge
at which both are high. A raised valid holds its data stable until the transfer.

Lattice and coordinates
-----------------------

The block serves distance-11 rotated surface-code patches. Checks sit on a 12 by
12 grid of positions (row ``r`` and column ``c``, 0 to 11).

* An X check is a position with ``r + c`` even and ``1 <= c <= 10``.
* A Z check is a position with ``r + c`` odd and ``1 <= r <= 10``.

Each type has 60 checks. Both types share one weight table, indexed by X checks.
A Z-type problem is carried onto the X lattice by a quarter turn,
``(r, c) -> (c, 11 - r)``, applied to every coordinate as it is read. The turn
maps every Z check onto an X check and neighbors onto neighbors.

The check index of an X check (after the turn for Z problems) is
``5 * r + ((c - 1) >> 1)``, from 0 to 59.

Two checks are spatial neighbors when their rows differ by one and their columns
differ by one (they share a data qubit). Two defects are neighbors when they are
in the same round on neighboring checks, or on the same check in rounds that
differ by one.

Problem word
------------

=========== ===== ==========================================================
Bits        Field Description
=========== ===== ==========================================================
12k+11:12k  def k Defect slot k, k = 0 to 15: round in bits 11:8, row in 7:4,
                  column in 3:0
196:192     count Number of defects, 0 to 16. Slots at and above ``count`` are
                  ignored
201:197     patch Patch number, returned in the correction
202         type  Check type, 0 for X and 1 for Z
207:203     tag   Tag, returned in the correction
=========== ===== ==========================================================

A problem is malformed when ``count`` is above 16, or when a used slot has a round
above 11 or a position that is not a check of the problem's type. A malformed
problem is not decoded. Its correction has the error bit set and every partner
code at 31, and the malformed counter increments.

Defects in one problem need not be distinct. Two defects on the same check in
the same round are not neighbors of each other.

Correction word
---------------

=========== ========== =====================================================
Bits        Field      Description
=========== ========== =====================================================
5k+4:5k     partner k  Partner code of slot k, k = 0 to 15
84:80       tag        Tag of the problem
89:85       patch      Patch of the problem
90          type       Check type of the problem
91          error      1 for a malformed problem
95:92       reserved   Always 0
=========== ========== =====================================================

Partner codes:

====== ===========================================================
Code   Meaning
====== ===========================================================
0-15   Matched to the defect in that slot
16     Matched to the boundary
31     Slot unused (at or above ``count``), or the problem is malformed
====== ===========================================================

A matching is symmetric: if slot a has code b, slot b has code a.

Decoding
--------

Decoding has three steps: predecoding, dispatch, and exact matching.

Predecoding works on the used slots of a well-formed problem. The node count of
a set of ``n`` defects is ``n`` when ``n`` is even and ``n + 1`` when it is odd
(the boundary node). The degree of a defect is its number of neighbors among the
defects that are still present.

1. If the node count is 10 or less, predecoding does nothing.
2. Step 1 removes, at once, every pair of neighbors whose degrees are both 1.
   The two defects of such a pair are matched to each other. If the node count
   is now 10 or less, predecoding ends.
3. Step 2 then runs in rounds. A pair (a, b) of present neighbors, a < b, is
   eligible when removing it leaves every other present defect that had a
   neighbor with at least one neighbor. Among eligible pairs, those in which a
   or b has degree 1 come first, and then the lowest a, then the lowest b. The
   first eligible pair is removed and matched. Rounds repeat while the node
   count is above 10 and an eligible pair exists. At most three rounds can
   run, since each removes two nodes from at most 16.

A problem whose node count is still above 10 goes to the overflow port with the
word exactly as received. Any other problem, including a malformed one, is
matched exactly.

Exact matching uses ten nodes in a fixed order. The present defects come first,
in ascending slot order, then the boundary node if their number is odd, then
dummy nodes up to ten. Node pairs carry 6-bit weights.

========================== ===================================================
Pair                       Weight
========================== ===================================================
defect a, defect b         ``min(W(a, b), B(a) + B(b))``, folded when
                           ``B(a) + B(b) < W(a, b)``
defect a, boundary         ``B(a)``
dummy, dummy               0
dummy, defect or boundary  63
========================== ===================================================

``B(a)`` is the boundary weight of a's check. ``W(a, b)`` is a 4-bit weight read
from the weight table. For checks ``i = min(ca, cb)`` and ``j = max(ca, cb)`` the
word index is ``w = j * (j + 1) / 2 + i`` (0 to 1829), and the weight is bits
``4d + 3 : 4d`` of word ``w``, with ``d`` the absolute difference of the two
rounds (0 to 11). Since ``d`` is unsigned, the table cannot tell the two
directions of a diagonal space-time edge apart.

The perfect matchings of the ten nodes are taken in canonical order. The first
node in order is paired with each later node in ascending order, and the rest
are matched the same way, recursively. The matching of least total weight wins.
Among matchings of equal weight, the first in canonical order wins. With a
winning pair of two defects that is folded, both defects are coded as matched to
the boundary. A defect paired with the boundary node is coded 16. Pairs with a
dummy node are not coded. Defects removed by predecoding keep their predecoded
partners.

Since two or more dummies must pair among themselves, and any matching that pairs
a dummy with anything else costs at least 126, a dummy never pairs outside the
dummies.

Order of results
----------------

Corrections leave in the order in which their problems were accepted. Overflow
problems leave in the order in which they were accepted. The order between a
correction and an overflow problem is free, since a stalled port must not block
the other one. A stalled port holds up the other one only once its own path is
full: eight exact problems behind a stalled ``corr_*``, or two overflow words
and a third overflow problem at the predecoder behind a stalled ``ovf_*``.

The block holds up to 77 problems. Tags come from the sender, and they tell
problems apart across the two ports only while the sender keeps at most 32 in
flight.

Registers
---------

All registers are in the core domain and are reached through AXI4-Lite.
Addresses are byte addresses of 32-bit words, and address bits 1:0 are
ignored. Write strobes are ignored; every write writes the whole register. The
protection attributes (``awprot``, ``arprot``) are ignored too. Writes to
read-only registers are ignored and answered OKAY. An address that is not in the map is answered DECERR.

============== ============== ===== ===========================================
Address        Name           Type  Description
============== ============== ===== ===========================================
0x0000         ID             RO    0x434D_0001
0x0004         CONTROL        RW    Bit 0 ENABLE. While 0, ``prob_ready`` is
                                    low. Reset value 0
0x0008         STATUS         RO    Bits 6:0 queue occupancy (0 to 64), bit 8
                                    IDLE: no problem anywhere in the block, a
                                    correction or overflow word waiting at
                                    its port included
0x0010         PROBLEMS       RO    Problems accepted on ``prob_*``
0x0014         CORRECTIONS    RO    Corrections sent on ``corr_*``
0x0018         OVERFLOWS      RO    Problems sent on ``ovf_*``
0x001C         MALFORMED      RO    Malformed problems seen
0x0100 + 4i    BOUNDARY[i]    RW    Bits 3:0 boundary weight of check i, i = 0
                                    to 59. Not reset
0x4000 + 8w    TABLE_LO[w]    RW    Bits 31:0 of weight-table word w, w = 0 to
                                    1829
0x4004 + 8w    TABLE_HI[w]    RW    Bits 15:0 hold bits 47:32 of word w
============== ============== ===== ===========================================

Bits that the table does not define read 0, and writes to them are ignored.

The four counters are 32 bits wide, wrap around, and clear on a core reset.

The queue occupancy in STATUS counts the problems stored in the queue macro. It
leaves out a problem in the input register and one waiting at the predecoder.
While the occupancy is 64, ``prob_ready`` is low.

A write to ``TABLE_LO`` of any word loads a staging register and leaves the
table unchanged. A write to ``TABLE_HI[w]`` writes the staging register as bits
31:0 and the written bits 15:0 as bits 47:32 of word w. Bits 63:48 of the stored
word are written 0. Software writes ``TABLE_LO`` and then ``TABLE_HI`` for each
word. A read of ``TABLE_LO[w]`` or ``TABLE_HI[w]`` reads word w from its bank and
returns that half, with bits 31:16 of ``TABLE_HI`` at 0. Word w is stored in bank
``w mod 8`` at row ``w / 8``. The staging register clears on a core reset.

Every access is non-posted. Its B or R response waits until the core has
performed it. The slave performs one access at a time. When a write (address and
data both present) and a read are pending in the same cycle, the write goes
first.

Shared resources and their order
--------------------------------

============================== ===============================================
Requests that meet             Outcome
============================== ===============================================
Queue macro write and read in  The read wins. ``prob_ready`` is low in that
one cycle                      cycle
Bank read for a problem and a  The problem's read wins. The table access takes
table access in one cycle      the bank in the next cycle in which no problem
                               reads it. Problems read no bank in the cycle
                               after the last read of each gather, so a table
                               access waits at most one gather
Table write while problems     Each word is read at most once per problem, so
run                            a problem sees the whole old or the whole new
                               word. Which one is free for problems whose
                               gather overlaps the write. A problem whose
                               gather starts after the write's B response sees
                               the new word
BOUNDARY write while problems  The same rule, for each boundary weight
run
AXI write and read to one      The write goes first when both are pending in
register                       one cycle; otherwise accesses run in arrival
                               order. A write arrives when both its address
                               and its data are present
Counter read and increment in  The read returns the value before the
one cycle                      increment
============================== ===============================================

Resets
------

The two resets are independent. Each is asserted asynchronously and released
synchronously in its own domain. It must stay asserted for at least four cycles
of its clock, with the clock running, because the logic behind it resets
synchronously. While a reset is asserted, the ports behind it accept no
transfer.

A core reset (``rst_n`` low) at once drops ``prob_ready``, ``ovf_valid`` and
``corr_valid``. It empties the queue, the predecoder, the matching pipeline and
the output buffers, clears the counters, CONTROL and the staging register, and
loses every problem in the block. The weight banks and the boundary table keep
their contents. An access is answered SLVERR when the core is in reset at the
AXI edge at which it starts or at any later AXI edge up to the one at which the
core's acknowledge is seen. An acknowledged access keeps the core's answer. A
write that starts while the core is in reset is not performed, and one in flight
when that window begins may or may not have been. For this rule the core is in
reset from the third ``clk`` edge after ``rst_n`` falls until the fifth ``clk``
edge after it rises, because the release passes the synchronizer. An access taken in the first
cycles after a core reset can therefore be answered SLVERR, and one that starts
ten ``clk`` cycles after the release or later is performed.

An AXI reset (``axi_rst_n`` low) at once drops ``awready``, ``wready``,
``arready``, ``bvalid`` and ``rvalid``, and ends any transfer in flight without
a response. An access that had already reached the core is performed there. The
core keeps running with the configuration that it holds.

After either reset is released, the first access, and the first problem, may
arrive in the first cycle.

Performance
-----------

Latency is counted in ``clk`` cycles from the edge at which a problem is accepted
on ``prob_*`` to the first ``clk`` edge at which ``corr_valid`` is sampled high.
For a problem that meets an idle block, with ``corr_ready`` high, latency is at
most 50 cycles when no bank holds more than six of the problem's distinct words.
Each further word on the busiest bank adds one cycle. The words of a problem are
the table words of its node pairs of two defects after predecoding. Overflow and
malformed problems read none.

Sustained throughput with ten-node problems and no stalls at the outputs is one
problem every 12 cycles or better on average. Ten-node problems are problems of
ten nodes as received, on random checks. A problem holds the gather for N + 1
cycles, N being the distinct words on its busiest bank, and a stream of problems
that need two or three step 2 rounds runs at one every 11 or 14 cycles.

With ``LANES`` at 53 the latency limit is 59 cycles and the rate one problem
every 18 cycles.
