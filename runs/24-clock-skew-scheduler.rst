Clock skew on the scheduler's worst paths
=========================================

The release record of r22 gives the worst setup path at SS as
``u_gather.u_scheduler.pending[17]`` to ``pending[44]`` (+13.2 ps) with
-116.4 ps of skew, and the worst hold paths at FF as ``pair_leader[24..26]``
to ``pending[24..26]`` with about +80 ps. The table generator had labelled
the setup path "logic depth". It now labels a path by its skew where the
skew costs more than the path's slack (``scripts/worst_paths.py``): a later
capture costs hold, an earlier one setup. On r24's reports 22 rows of the
table take the new label, both paths above among them.

We traced the clock paths of every scheduler and ``pair_leader`` register
in r24's ``7_1_tree.odb``, ``7_cts.odb`` and ``6_final.odb`` with the final
SPEF, one corner a session. The chains are the same in all three and in
r25, so neither the clock-tree repair, the port balancing nor the clock
input buffer made them.

Where the arrivals come from
----------------------------

No clock gate feeds the scheduler. Its registers sit on the ungated
register tree ``clk_regs``, whose 2,187 leaf-buffered sinks arrive at SS
between 492.3 and 553.9 ps (mean 510.4 ps).

======================== ===== ============ ============ ============
Registers (SS, late)     Count Min (ps)     Mean (ps)    Max (ps)
======================== ===== ============ ============ ============
``u_scheduler.*``        91    472.5        510.6        537.1
``pair_leader[*]``       45    462.5        464.3        468.8
======================== ===== ============ ============ ============

- Capture ``pending[44]`` sits alone at (156.6, 59.3) um. Sink clustering
  gave it a cluster of one, which gets no leaf buffer, so it hangs on the
  level-5 branch buffer ``clkbuf_5_11__f_clk_regs``: 11 stages where its
  neighbours have 12. It arrives at 472.5 ps, where leaf-buffered registers
  10 to 15 um away arrive at 504 to 506 ps. Of the register tree's sinks
  without a leaf buffer it is the only one that the tree builder made. The
  other 14 are port registers that the port balancing lifts on purpose.
- Launch ``pending[17]`` and hold capture ``pending[25]`` hang on
  ``clkbuf_leaf_211`` and ``clkbuf_leaf_208`` at y = 32.5 um, which carry ten
  of ``pending[16..26]``. Both leaves are driven by ``clkbuf_5_14__f`` at
  (214.1, 46.6) um, 46 and 55 um away, while ``clkbuf_5_10__f`` at
  (160.4, 48.2) um is 29 to 38 um away and drives their neighbours. Their
  leaf stages take 56.0 and 56.2 ps, the slowest of the tree's 248 leaves
  (median 36.4 ps), and arrive at 536 ps.
- Hold launch ``pair_leader[*]`` is clocked through the clock gate
  ``u_gather.u_pair_gate.u_icg`` (ICGx1 at (117.7, 24.7) um). The balancing
  delay buffers of that branch leave it 46 ps ahead of the register tree at
  SS and 27 ps at FF, a step of the latency balancing that all 244 gated
  sinks share.

The setup skew is 25.8 ps of late launch and 37.9 ps of early capture
against the tree's mean, 52.7 ps of early derate on the capture, less
39.7 ps of common path pessimism removal down to ``clkbuf_2_1_0_clk_regs``.
The hold skew at FF is 20.0 ps of late capture, 28.8 ps of early launch and
31.5 ps of derate, with no common path, since the gated branch divides from
the register tree at the ``clk`` pin.

Verdict
-------

This is an imbalance, not skew that the flow chose: the tree builder aims
at zero skew, and the clock-tree repair added no buffer on these paths.
The two register-tree faults above are its cause. The gated branch's offset
is a shared balancing step and stays.

The fix at the cause is a step in ``flow/cts.tcl`` right after
``clock_tree_synthesis``: a register left on a branch buffer moves to the
nearest leaf net of the same branch (in r24 ``pending[44]`` alone, to
``clknet_leaf_217``, 10 um away), and a leaf buffer more than 40 um from its
branch buffer moves to the nearest branch buffer of the same level (leaves
208, 211 and 14). An in-memory trial on r24's ``7_cts.odb`` with estimated
wires, which wrote nothing, gave:

============================================= ============ ============
Check (estimated wires)                       Before (ps)  After (ps)
============================================= ============ ============
``pending[17]`` to ``pending[44]`` setup, SS  38.3         83.4
``pair_leader[25]`` to ``pending[25]`` hold   34.7         43.0
Hold into ``pending[44]``, FF                 59.5         40.6
Setup from ``pending[44]``, SS                204.7        174.1
Setup into the ten moved registers, SS        136.0        128.3
Design setup WNS at SS, hold WNS at FF        9.0, 3.0     9.0, 3.0
============================================= ============ ============

The worst slacks of the design do not move, since other paths set them.
The change costs ``pending[44]`` about 19 ps of hold and gives
``clkbuf_5_10__f`` two more leaves.

Not done
--------

The change is not in release 1.0.3. The cause was found once the flow of
that release was fixed for its record run (r26, from commit e11649d), and
it sits in the tree stage, so every later stage must be built and routed
again. No run
at placement or global route has judged it yet. It is the next candidate
for the clock tree.
