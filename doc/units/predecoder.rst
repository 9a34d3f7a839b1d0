Predecoder
==========

The predecoder holds one problem at a time. It checks the word, computes the
check index of every slot, builds the neighbor matrix over the 120 slot pairs,
and removes pairs by the rules of the interface specification, section
Decoding. The result stays on ``pre_*`` until dispatch takes it, and the next
problem is taken only after that.

Arrival
-------

``queue_word`` comes straight from the output register of the input queue.
Only two things are computed from it, in the cycle in which ``queue_valid`` is
seen, and registered on the edge that takes the word (``queue_ready`` is high
only while the unit is empty):

* the word itself (``pre_word``), whose round fields are ``pre_round``,
* the neighbor matrix, 120 bits.

The next cycle is ``ARRIVE``. It works on the stored word and matrix, which keeps
the queue output and its fanout into the matrix off the longer paths. At the
end of ``ARRIVE`` the unit registers:

* the check index of each slot after the quarter turn (``pre_check``),
* the malformed flag,
* ``present`` (the used slots, or none for a malformed problem), every partner at
  31, and the degree-1 flags of the used slots.

A malformed problem, or one with ``count`` at most 10, is finished at the end of
``ARRIVE``, so ``pre_valid`` rises on that edge. Nothing else is computed for
such a problem.

The check index is formed for both check types in every slot, and the type bit
selects between the two results last. The type bit drives all 16 slots, and in
front of the adders its fanout tree added about 300 ps.

The neighbor test works on the raw coordinates. The quarter turn maps neighbors
onto neighbors, so the result is the same for both check types. For each field
(round, row and column) two three-bit halves are compared, x >> 1 and
(x + 1) >> 1. Both halves match when the values are equal, and exactly one
matches when they differ by one. This takes about 4,500 cells for the matrix,
against 7,700 with two incremented compares per field.

Removal
-------

================ ====================================================== =========
State            Work                                                   Cycles
================ ====================================================== =========
``ARRIVE``       check indices, malformed flag, degrees of the used     1
                 slots, finish if malformed or at most 10 defects
``STEP1``        remove every pair of neighbors whose degrees are both  1
                 1, write both partners
``ELIGIBLE``     finish if at most 10 defects remain, otherwise mark    1
                 eligible and preferred pairs
``SELECT``       pick the first preferred pair, else the first          1
                 eligible one, or finish as overflow if none
``UPDATE``       remove the pair, write both partners, count the new    1
                 degrees, finish if at most 10 defects remain
================ ====================================================== =========

After step 1 the unit loops through ``ELIGIBLE``, ``SELECT`` and ``UPDATE``. The
loop needs no round counter, because ``UPDATE`` finishes as soon as the count
before the removal is 12 or less, and at most 16 defects enter step 2.

Step 1 changes no other degree, since both ends of a removed pair had only each
other as neighbors. The degree-1 flags are therefore just cleared for the
removed slots.

A pair (a, b) is eligible when both are present neighbors and neither a nor b
is the only neighbor of a present leaf other than the pair's own partner. For
this the unit counts, for every slot, its leaf neighbors up to two. The degree-2 case
of the rule needs no logic. A defect of degree 2 is stranded only when both its
neighbors are removed together, which needs those two to be neighbors of each
other, a triangle. Every neighbor step changes the parity of row plus round, so
the neighbor graph has no triangles.

The eligible and preferred masks (a pair is preferred when a or b has degree 1)
are registered, and ``SELECT`` takes the first set bit of each in pair order,
which is the order "lowest a, then lowest b". The chosen pair is registered as a
one-hot mask and decoded into its two slots in ``UPDATE``.

Latency
-------

Counted from the edge at which ``queue_valid`` rises to the edge at which
``pre_valid`` rises, with an idle unit:

========================================== ==========
Problem                                    Cycles
========================================== ==========
Malformed, or ``count`` at most 10         2
Finished after step 1                      4
One, two or three step 2 rounds            6, 9, 12
Overflow after zero, one or two rounds     5, 8, 11
========================================== ==========

These are the figures of the specification's unit table, 2 cycles for a
ten-node problem and 12 at most. Dispatch then needs one cycle more before it
takes an exact problem, which is counted in its own row.

Registers and gating
--------------------

================================== ====== ==============================
Register                           Bits   Clock gate enable
================================== ====== ==============================
word, neighbors                    328    word taken
check indices, malformed flag      97     ``ARRIVE``
present, partners, degree-1 flags  112    ``ARRIVE``, ``STEP1``, ``UPDATE``
eligible and preferred masks       240    ``ELIGIBLE``
chosen pair                        120    ``SELECT``
state, overflow flag               4      none, synchronous reset
================================== ====== ==============================

Only the state and the overflow flag reset. The gated registers are loaded
before they are read in every problem, so a reset leaves them as they are.

The degree counter is shared between ``ARRIVE`` and ``UPDATE`` and always reads
the stored matrix. Its slot mask is the used slots in ``ARRIVE`` and otherwise
the present slots without the chosen pair. The ends of the chosen pair are
decoded once more for this path, apart from the removal logic that step 1
shares, to keep the step 1 mux off it.

The deepest paths after synthesis with ASAP7 RVT at SS and ideal wires are:

====================== ========== ======
Endpoint               Arrival    Slack
====================== ========== ======
chosen pair            706 ps     238 ps
preferred mask         729 ps     221 ps
present                724 ps     212 ps
degree-1 flags         692 ps     252 ps
check indices          582 ps     355 ps
====================== ========== ======
