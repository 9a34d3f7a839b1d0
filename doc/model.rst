Reference model and test cases
==============================

The reference model in ``model/campion.py`` decodes one problem word the way the
interface specification says the block must, bit for bit. It takes the problem
word, the 1830 weight-table words and the 60 boundary weights, and returns
either a 96-bit correction word or the overflow word unchanged
(``decode(word, weights, boundary)``). It also reports the figure that the
latency rule needs, the number of distinct table words on the busiest bank.

The model has no notion of cycles, resets, AXI4-Lite or the order between the
two output ports. The testbench checks those against the specification itself.

Model
-----

The model follows the decoding order of the interface specification:

* unpacking of the problem word and the malformed check (count above 16, a used
  slot with a round above 11 or a position that is not a check of the problem's
  type)
* the quarter turn ``(r, c) -> (c, 11 - r)`` for Z problems, the check index and
  the neighbor relation
* the predecoder: node count, step 1 on the degrees of all used defects, then
  step 2 with its priority (a degree-1 member first, then the lowest a, then the
  lowest b), one pair per round while more than ten nodes remain
* dispatch of a problem still above ten nodes to the overflow port
* the node list (present defects in slot order, the boundary node for an odd
  number, dummies up to ten), the 45 pair weights with the boundary fold and the
  fold mask in pair order
* word index ``j * (j + 1) / 2 + i``, bank ``w mod 8``, row ``w / 8``, and the
  distinct words per bank
* all 945 matchings in canonical order, where the running minimum changes only
  on a strictly lower total, so the first lightest matching wins
* correction assembly, with a folded winning pair coded as two boundary matches

Matching index ``105 k + l`` is the matching whose first pair is (0, k+1) and
whose other four pairs are lane ``l`` of the eight-node canonical order, as the
enumerator numbers them.

Self-tests
----------

``python3 model/test_model.py`` runs the model's own tests and exits with 1 on
any failure.

================================= ==============================================
Test                              What it checks
================================= ==============================================
``test_quarter_turn``             All 60 Z checks land on the 60 X checks, one to
                                  one, and two Z checks are neighbors exactly
                                  when their images are. The row and column
                                  exchange is shown to fail
``test_matcher_against_dp``       Least total of the 945 matchings against a
                                  bitmask dynamic program, 1500 random weight
                                  sets
``test_canonical_order``          The matching list against an independent
                                  enumeration sorted by partner array, and the
                                  ``105 k + l`` numbering
``test_tie_rule``                 Constructed ties in one cycle and across
                                  cycles, and 300 weight sets drawn from 0 to 2
                                  (almost all tied) against the first lightest
                                  matching of the independent enumeration
``test_fold_even``, ``_odd``      A folded winning pair coded as two boundary
                                  matches with ten defects and with nine plus
                                  the boundary
``test_predecoder_by_hand``       Worked examples: isolated pairs, degree-1
                                  priority, three rounds, a star and three-defect
                                  paths with no eligible pair, duplicates
others                            Word indexes, packing, malformed problems,
                                  dummy weights, the shared-word case and a Z
                                  pair of weight 1
================================= ==============================================

Each of these edits to the model made the tests fail, and the tests passed
again once the edit was undone: the row and column exchange in place of the
quarter turn, ``<=`` in the running minimum, a folded pair coded as a partner
pair, and step 2 without its degree-1 priority.

Test cases
----------

``python3 model/gen_cases.py`` writes every file in ``tests/cases/`` in about
three seconds, from fixed seeds, and prints the figures below. Every file starts
with a comment line naming its generator. A directed case has its name on a
comment line before it in both the problem and the expected file.

====================== ===========================================================
File                   Line format
====================== ===========================================================
``weights.hex``        Word w on line w, 12 hex digits
``boundary.hex``       B(i) on line i, 1 hex digit
``SET.prob.hex``       One problem word, 52 hex digits
``SET.expect.hex``     28 hex digits: bits 95:0 correction word (0 for overflow),
                       bit 96 set for overflow, bits 111:104 distinct words on the
                       busiest bank (0 for overflow and malformed problems)
``rewrite.writes.hex`` 15 hex digits: 12-bit word index, then the 48-bit value
====================== ===========================================================

Tags count up modulo 32 within each set, so fewer than 32 problems may be in
flight at once.

The weight table is drawn at random but follows the lattice. The weight at
round offset d of checks at distance s (the larger of the row and column
differences) is about ``2 (s + d) - 1``, within one either way, and limited to
1 to 15. Offset 0 of a check with itself is 0 or 1. The boundary weight grows
the same way with the distance to the nearer of columns 0 and 11. A few words
and boundary weights are then set by hand for the directed cases: the R1 pair
of checks (5,1) and (6,10) with W = 8, B = 1 and 2, the Z pair (4,3), (5,4)
with W = 1, and the time-like word of check (5,5) used for the ties.

========== ======== ===========================================================
Set        Problems Content
========== ======== ===========================================================
directed   46       Counts 0 to 2, odd counts with the boundary, folded winning
                    pairs in an even and an odd count, Z problems (the weight-1
                    pair, step 1, step 2, overflow), step 1, step 2 priority,
                    three rounds, no eligible pair, 16 isolated defects,
                    malformed problems (count 17 and 31, round 12, wrong
                    parity, row 12, column 0 for X, row 0 for Z, an X check in
                    a Z problem), a bad slot above the count, duplicates, ten
                    defects on one check, the shared-word case, a step 1 pair
                    in slots 7 and 15, node 5 in slot 12, ties
random     300      0 to 16 defects, mostly clustered in space and time, both
                    types. 17 overflow and 11 malformed
sustained  400      Ten defects each. Uniform and time-like-heavy problems
                    alternate
latency    68       Exact problems with at most six words on any bank,
                    including the shared-word case, ten defects on one check,
                    12 problems of 11 to 14 defects that the predecoder brings
                    to ten nodes or fewer, and eight of 15 and 16 defects that
                    need three step 2 rounds and have six words on the busiest
                    bank
overflow   120      11 to 16 defects, 60 overflow and 60 exact, mixed
rewrite    25       Decoded with the table after the 25 writes of
                    ``rewrite.writes.hex``. Each reads a rewritten word, and 12
                    decode differently than with the original table
========== ======== ===========================================================

The generator checks each directed case against what its name claims (for
example that step 2 took the pairs it should, or that the winning matching
holds a folded pair) and stops if one does not hold. Two tie cases are found by
search in clustered problems: one whose lightest matchings share a cycle, and
one whose winner ties with a matching of a later cycle.

The rewrite writes include one word written twice, and the second value is the
one the expected results use. The testbench must apply the writes in file order
and start the rewrite problems after the last write response.

Note that with a boundary node present, a folded winning pair always ties with
the matching that sends one of its defects to the boundary node and pairs the
other with the defect that had the boundary, since that pair folds as well. The
odd-count fold case therefore also depends on the tie rule. Its folded pair is
in slots 0 and 1, so it is the first in canonical order.

Bank load
---------

The load of a problem is its number of distinct words on the busiest bank. For
ten defects on uniformly random checks (rounds do not change the words) the
model measured the following over 10,000 problems.

====================================== ==========
Figure                                 Measured
====================================== ==========
Mean busiest-bank load                 7.72
Problems with load 6 or less           20.2%
Problems with load above 10            4.0%
Mean of the larger of load and 10      10.06
====================================== ==========

This agrees with the architecture's figures of about 7.7 and about 20%
conflict-free. The distribution is:

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Load  3     4     5     6     7     8     9     10    11    12    13    14    15    16
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Count 5     57    444   1511  2601  2685  1625  672   267   85    33    10    3     2
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The ``sustained`` set has a mean load of 4.93. Its uniform half averages 7.67
and its time-like half 2.19, because a check repeated in consecutive rounds
shares one word among all its pairs.

Limitations
-----------

* The weight table is one random instance. Bits 63:48 of the stored words and
  the table access rules are not modelled.
* The load figure assumes the gather reads each distinct word once. It is an
  input to the latency rule, not a cycle count of the model.
* The expected files hold no timing, so latency and throughput are judged by
  the testbench from the load field and the interface specification.
