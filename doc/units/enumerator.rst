Enumerator
==========

The enumerator holds one slot set of 45 six-bit pair weights and, in each issue
cycle k, sums the four remaining pairs of every completion of the fixed pair
(node 0, node k + 1). The gather holds the other slot set, so the two sets form
the double buffer. With ``LANES`` at 105 a problem takes nine issue cycles and
one beat per cycle. With 53 lanes each first pair takes two beats and a problem
takes 18 issue cycles.

Issue
-----

A set transfers on an edge at which ``set_valid`` and ``set_ready`` are both
high. ``set_ready`` is high while ``credit`` is high and the enumerator is either
idle or in its last issue cycle. The next set therefore loads on the same edge
that closes the last issue cycle, and back-to-back problems issue with no bubble
(one problem every 9 cycles, or 18 at 53 lanes). ``problem_start`` is the
transfer itself, not a registered copy, so the credit counter in assembly sees
it on the same edge.

The slot set register (270 flops) is clocked through ``clock_gate``. Its enable
is the transfer or the synchronous reset, so it resets to zero with the rest of
the unit.

Remap
-----

After the pair (0, k + 1) is fixed, the other eight nodes keep their order and
are numbered 0 to 7. Node a of the eight is node a + 1 of the ten when a < k and
node a + 2 otherwise. The pair (a, b) of the eight therefore reads only one of
three source pairs:

* (a + 2, b + 2) when k <= a,
* (a + 1, b + 2) when a < k <= b,
* (a + 1, b + 1) when k > b.

The selection by k is a 3:1 mux per weight, and not a 9:1 mux. A thermometer
register (``partner_below``, bit a set when k <= a) steers the muxes, so no
decode of k sits in front of the 168 mux bits. It is set to all ones when a
problem starts and shifts left once per first pair.

Lane sums
---------

Lanes 3g, 3g + 1 and 3g + 2 of the canonical order share their first two pairs
(node 0 with its partner, then the lowest remaining node with its partner). Those
two weights are added once per group, which gives 35 shared first halves. Each
lane then adds its first half and its last two pair weights, which never involve
node 0, in one three-operand 8-bit add. A lane sum is at most 252.

================ ========================================= =========================================
Stage            Registers                                 Logic in front of them
================ ========================================= =========================================
Issue            slot set, k, beat, ``partner_below``      transfer and issue counter
A                35 first halves (7 bits), 21 remapped     3:1 remap mux, one 6-bit add
                 weights, pair weight (0, k + 1), control
B (beat output)  ``lane_sum``, beat control                2:1 operand mux (53 lanes only),
                                                           three-operand 8-bit add
================ ========================================= =========================================

A set that transfers on edge 0 has its first beat registered on edge 2 and its
last beat on edge 10, so the last beat is seen valid on edge 11. That is the
budget of 9 issue cycles plus 2. At 53 lanes the last beat is registered on edge
19.

Only the issue state and the valid flags reset. The data pipeline registers load
on every edge and carry no reset.

Two beats per first pair
------------------------

With 53 lanes, lane j carries matching j in the first beat (``lane_base`` 0) and
matching 53 + j in the second (``lane_base`` 53). The first halves and remapped
weights are computed once per first pair and held for both beats. Lane 52 of the
second beat has no matching. It reads 255, above any real lane sum, so it never
wins in the comparator tree. ``lane_base`` is always present and is 0 at 105
lanes.

Ports
-----

==================== ===== ============ ===============================================
Port                 Dir   Width        Description
==================== ===== ============ ===============================================
``clk``              in    1            Core clock
``rst_n``            in    1            Synchronous reset, active low
``test_enable``      in    1            Clock gate test enable (``scan_en``)
``credit``           in    1            From assembly, a problem may start
``set_valid``        in    1            Slot set from the gather
``set_ready``        out   1            Slot set accepted
``set_weight``       in    270          45 six-bit weights in pair order
``problem_start``    out   1            High in the cycle of a set transfer
``lane_valid``       out   1            Beat valid, no back-pressure
``lane_first``       out   1            First beat of a problem
``lane_last``        out   1            Last beat of a problem
``lane_cycle``       out   4            k, 0 to 8
``lane_pair_weight`` out   6            Weight of node pair (0, k + 1)
``lane_base``        out   7            Matching index of lane 0 within the first pair
``lane_sum``         out   LANES x 8    Lane sums, lane 0 in the low bits
``idle``             out   1            No problem held or in the pipeline
==================== ===== ============ ===============================================
