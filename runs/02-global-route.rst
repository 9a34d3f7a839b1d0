Global route on the repaired tree
=================================

Global routing (``flow/route.tcl``, step ``global``, since split into ``flow/global_route.tcl``) reads the repaired clock
tree database ``build/campion_mwpm/7_cts.odb`` (-1.4 ps at SS, +5.7 ps hold
at FF). Signals use M2 to M7 and clock nets M4 to M7. The 348 clock nets that
drive only tree buffers carry a rule of double width and spacing
(``clock_2w2s``), and the leaf nets keep the default rule.

Overflow
--------

The first run used the platform's adjustment of 0.25 on every layer. It was
still iterating after 12 extra rounds when it was stopped. A congestion run
of the placement stage on the same placement, with the same setting and 30
rounds, had ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          5241797       1982331           37.82%            13 /  9 / 2546

The overflow sits in two places. Most of it is in the south leg just below
the inner corner of the notch (x from 100 to 180 um, y from 60 to 120 um),
where the gather crossbar is placed. The rest is on gcells of zero capacity
inside the notch, crossed by nets that take the short way between the legs.

The second run keeps 0.25 on M2, which carries the pin access, and lowers
M3 to M7 to 0.10. The router's own pin access pass (10 minutes) is left to
the detailed router. It reached zero overflow after seven rounds::

    Total          6090546       1945543           31.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1327457 um

Timing on the routed wires
--------------------------

Timing with global-route parasitics is far worse than the placement estimate::

    CORNER slow setup WNS   -159.0 TNS    -7499.6  hold WNS     11.7 TNS        0.0
    CORNER fast setup WNS    211.6 TNS        0.0  hold WNS    -13.9 TNS     -128.3

Repair then fixed 238 setup and 294 hold endpoints (274 hold buffers), but
the incremental router stopped on the result::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (40, 313) usage=65535 limit=3300

An edge usage of 65535 is an unsigned count that went below zero. This kind
of fault is known from incremental routing of clock nets that carry a
non-default rule. The third run routes the repaired placement
again from the start instead.

The third run repaired 238 setup and 294 hold endpoints and fixed 524 slew
violations from the routed wires (1,037 buffers), then routed again with
zero overflow::

    Total          6090165       1938066           31.82%             0 /  0 /  0
    CORNER slow setup WNS    -49.8 TNS     -348.6  hold WNS     23.4 TNS        0.0
    CORNER fast setup WNS    218.8 TNS        0.0  hold WNS      8.2 TNS        0.0

================================ ========== ========== ========= ========= =========
Run                              Overflow   WNS SS     TNS SS    Hold SS   Hold FF
================================ ========== ========== ========= ========= =========
grt-1, 0.25 everywhere           stopped    n/a        n/a       n/a       n/a
grt-2, 0.10 above M2, unrepaired 0          -159.0     -7,500    +11.7     -13.9
grt-3, repaired and rerouted     0          -49.8      -349      +23.4     +8.2
================================ ========== ========== ========= ========= =========

The worst path of grt-3 runs from a bank read register
(``u_gather.bank_word``) through three BUFx2 cells of the crossbar fanout,
which take 94 to 173 ps each, to the fold table of a slot. Launch and capture
are 41 ps apart on the tree (451 ps against 410 ps at SS). Repair did not
upsize those buffers, and closing this path is the next step for the
routed database. SLVT stays at 2.4% of instances and the port registers at
+25.8 ps or less. The stage took 24.9 minutes on 8 threads.

Decision
--------

Detailed routing started on grt-3 with zero overflow and 50 ps of setup
left open at SS, because routing usually recovers part of the estimate and
the remaining paths are few (TNS of 0.35 ns). Setup at SS is therefore not
met on this database, and the figures above rest on the typical-only SRAM
views with their 10% derate.
