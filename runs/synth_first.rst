First full synthesis and the lane count
=======================================

The first synthesis of the whole design ran as soon as every unit elaborated,
with ``LANES`` at its planned 105 (``make synth``). It maps to LVT and RVT
cells at the SS corner with ABC's delay script against the 1.0 ns clock, and
it is timed by OpenSTA with the flow SDC, ideal clocks and no wires.

Tool lines
----------

From ``build/campion_mwpm/reports/synth_stat.txt`` and
``1_synth_timing.txt``::

       91865 1.82E+04 cells
        8359 2.44E+03   DFFHQNx1_ASAP7_75t_L
         146   38.316   ICGx1_ASAP7_75t_R
           1 1.52E+03   fakeram7_64x256
           8  5.5E+03   fakeram_256x64
    Chip area for module '\campion_mwpm': 18174.091680
    worst slack max -19.4
    tns max -96.7
    worst slack min -12.4

Of the logic cells, 26,914 are LVT, 64,942 RVT and none SLVT. Buffers make up
12,055 cells and inverters 6,805 (most of the inverters turn the QN output of
``DFFHQN`` back into Q).

Synthesis maps to LVT and RVT only. ABC picks the fastest flavor wherever it
gains a picosecond, with no regard for the 28% bar on SLVT instances, and LVT
and RVT already meet every path but one at this stage. SLVT is left to timing
repair after placement, which swaps the Vt of failing paths only, so the share
stays countable and small.

Cells by unit
-------------

Flat synthesis merges logic across units, so the units come from a second,
hierarchical run (``make synth-units``) on the RTL of a few minutes later. It
keeps every module boundary and therefore counts about 18% more cells than
the flat netlist of the same RTL (105,854 against 88,397).

==================================== ============ ==========
Unit                                 Planned      Measured
==================================== ============ ==========
Gather and its submodules            15,000       60,072
Predecoder                           10,000       12,838
Enumerator                           14,000       11,379
Comparator tree and running minimum  6,000        7,371
Correction assembly and record FIFO  2,500        7,366
Input stage, queue, dispatch         3,000        4,507
AXI4-Lite slave and registers        2,500        2,262
Reset synchronizers and top level                 59
==================================== ============ ==========

The gather is four times its plan. Its crossbar alone is 30,140 cells in the
hierarchical run, and its scheduler 10,045.

Timing
------

Every failing path at synthesis ends in the gather scheduler, from the pair
address registers (``u_gather.address_word``) to the pending mask
(``u_gather.u_scheduler.pending``), in 22 cell levels. The worst was -19.4 ps
in this run and -17.3 ps on the RTL of 25 minutes later, with no wires yet.
Every other unit has at least 300 ps to spare in unit runs. Hold misses of
12 ps at ideal clocks are left to hold repair after the clock tree.

Lane count
----------

``LANES`` takes 105 or 53 and nothing between, because any count from 53 to
104 takes 18 enumeration cycles. With 18 cycles the sustained interval is at
least 19 cycles against the goal of 12, and the latency reaches 55 cycles
against 50. A run at 53 lanes on the same RTL as the later 105-lane run gave
82,604 cells, only 5,800 fewer, because the lane sums are a small part of the
design. Neither count is near the 50,000 placed cells of the plan.

``LANES`` stays at 105. The planned size is corrected to the measured count
(about 88,000 synthesized cells, before port, hold and clock-tree buffers),
and nothing is added or cut to reach a number. The locked ceiling of 100,000
cells (and the sign-off size bar of 1.5 times that for the synthesized
netlist) still holds, but with little margin for placed cells.

Open points
-----------

- The gather scheduler path must be shortened in RTL before placement adds
  wire delay.
- The gather size moves the floorplan, since the 46% utilization was derived
  for about 53,000 cells. The L outline needs resizing from the measured area.
- The figures rest on the SRAM macros' typical-only Liberty and are estimates.
- The RTL changed during these runs. Each run's input hashes are in
  ``build/campion_mwpm/stamps/synth``, which is not kept, so only the figures
  above are recorded.
