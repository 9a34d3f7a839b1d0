Power and static IR on the decoding window
==========================================

Until release 1.0.2 the power check took its activity from the whole
``test=workload`` run: 40,434 ns, of which the first 36,747 ns load the
weight tables over AXI4-Lite. The decoder works only in the last 3,641
cycles, so r24's figures (standard cells 8.12 mW, banks read 0.028 times a
cycle, static drop 1.25%) were an average over a mostly idle block.

Change
------

The workload run of the testbench now prints the window of sustained
decoding, from the acceptance of the first problem of the sustained set to
the last correction, with the table load before it:

::

   FIGURE decode_start_ns 36747.500
   FIGURE decode_half_ns 38568.000
   FIGURE decode_end_ns 40388.500
   FIGURE decode_cycles 3641

The ``[power]`` section of both sign-off configurations reads
``from_ns = "decode_start_ns"`` and ``to_ns = "decode_end_ns"``, so the
power check and the static IR check that follows it judge the decoding
window alone. ``make power-half-window`` runs the power check once more
with ``to_ns = "decode_half_ns"`` in its own output folder and compares the
standard-cell power of the two windows (``scripts/power_window.py``, which
fails when either report or its power figures are missing; run once on a
missing folder, it failed as it must).

Runs on release 1.0.2's databases
---------------------------------

The power and IR checks were run with the window on r24's final databases
of both designs (``signoff run ... --only power,ir``, each in its own
output folder, with this commit's testbench and configurations in a copy
of commit 116bf1c), and the power check once more on the half window:

======================== ============= ============= ============= =============
Figure                   r24, whole    Frozen,       Frozen, half  ECO, window
                         run           window        window
======================== ============= ============= ============= =============
Window (ns)              40,434        3,641         1,820.5       3,641
Total (mW)               81.51         89.37         89.44         89.57
Macros (mW)              73.39         73.49         73.49         73.49
Standard cells (mW)      8.12          15.88         15.95         16.08
Clock network (mW)       4.16          5.10          5.13          5.15
Combinational (mW)       1.25          6.20          6.22          6.32
Leakage (mW)             2.20          2.09          2.09          2.10
Bank reads per cycle     0.028         0.31          n/a           0.31
Queue reads per cycle    0.010         0.110         n/a           0.110
Drop on VDD              1.106%        1.114%        1.114%        1.114%
Drop on VSS              1.246%        1.395%        1.396%        1.407%
======================== ============= ============= ============= =============

The standard cells draw 15.88 mW while decoding, about twice the average
over the whole run. The two windows differ by 0.41% (15.95 against
15.88 mW), so the 3,641-cycle window of the sustained set (400 problems)
is long enough and the figure is steady. The macro power hardly moves,
because the check adds the specification's 5 mW per bank and 8 mW for the
queue to each view's own power, and the views' clock part dominates.

The static drop rises from 1.25% to 1.40% on VSS (8.79 mV at the clock
delay buffer ``delaybuf_4_clk``) and stays at 1.11% on VDD (7.02 mV at bank
5). Both are under half of the 3% target, so the power grid stands.

The SRAM power table of these runs (``scripts/sram_power.py``) gives 0.31
reads a cycle for each bank and 0.11 reads and writes for the queue, and
0.028 and 0.010 for the whole run. The table in ``doc/sram_power.rst`` is
regenerated from the record run of the next release.

Not run
-------

The other sign-off checks were not run on these copies, and the IR check
was not run on the half window. The activity comes from a run without cell
delays, so glitch power is left out, as before.
