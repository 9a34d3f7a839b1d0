Interface figures: capacity, stalls, rates and 53 lanes
=======================================================

The interface specification left open how many problems the block holds,
when a stalled output port holds up the other one, which problems the rate
holds for, and what the block does at 53 lanes. We took these figures from
RTL simulations of commit 85b4693, whose RTL is that of release 1.0.3, in
scratch folders and not through the flow. Each figure is now given once in
the interface specification (sections Order of results and Performance).

What was run
------------

* The top-level testbench, built with Verilator (``--binary --timing``),
  at ``LANES`` = 105 and at 53 (the default of the top's parameter changed
  in a scratch copy of the RTL). Runs ``latency`` and ``workload``
  on ``tests/cases``, and ``workload`` on three scratch problem sets that
  replace the sustained set: 400 ten-defect problems on uniformly drawn
  checks and rounds, and 120 problems each of 13 and 14 or of 15 and 16
  defects that step 2 brings to ten nodes in exactly two or three rounds,
  with no step 1 pair and at most six words on the busiest bank. The sets
  were written with ``model/gen_cases.py``'s own functions and the model's
  expectations, on the committed weight and boundary tables.
* A scratch testbench of the top alone, which holds ``corr_ready`` or
  ``ovf_ready`` (or both) low, offers exact problems (two defects) and
  overflow problems (twelve defects without a neighbor), counts the
  problems accepted and the words that leave, and reads ``STATUS`` once
  ``prob_ready`` has stayed low for 300 cycles. It is not part of the
  repository.

Results
-------

=================================================== ============ ==========
Figure                                              105 lanes    53 lanes
=================================================== ============ ==========
Longest latency, busiest bank at most six words     50           59
Three step 2 rounds (eight problems)                50           59
Sustained set (``workload``), cycles per problem    9.03         18.00
Uniform ten-defect set                              9.13         18.00
Two step 2 rounds                                   11.02        18.00
Three step 2 rounds                                 13.99        18.00
=================================================== ============ ==========

Every result of every run above was exact. The runs at 53 lanes, and the
three-round stream at 105, fail the bench's own limits (50 cycles and 12
cycles a problem), which are those of 105 lanes and ten-node problems.

With ``corr_ready`` low, an overflow problem behind eight exact problems
left on ``ovf_*``, and one behind nine did not. With ``ovf_ready`` low,
exact problems behind two overflow problems left on ``corr_*``, and none
behind three. With both ports stalled the block accepted 75 exact problems
alone, 69 overflow problems alone, and 77 when eight exact and two overflow
problems came first, with ``STATUS`` reading 64 in the queue and IDLE 0.
The 77 are 64 in the queue, the input register, the problem waiting at the
predecoder, the one in the predecoder, eight exact problems behind it and
two overflow words, which is the most that the RTL can hold.

Not run
-------

A stream of problems with more than six words on one bank was not run, so
the gather's N + 1 cycles a problem rests on the gather's own notes and
not on a measurement here. Neither scratch bench ran on a netlist.
