Run r23: a record run on a newly set-up machine
================================================

Run ``r23`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit d831983 (the flow of release 1.0.1 with the output-load correction of
the Liberty models) with an empty build folder and the locked limits beside
the clone, on a machine set up anew, whose build cache held nothing. It
started at 22:01 and ended at 01:04 (3 h 03 min). From 23:25 a second
sign-off run of a copy of the project and the views and model checks of the
next commit, on copies of r23's final databases, ran beside it. At 00:08 the
machine ran short of memory and killed that second sign-off run, and none of
r23's processes. r23 took 18 minutes longer than r21 (2 h 45 min), with
the cores shared with those runs.

Result
------

::

   SIGNOFF PASS campion_mwpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS campion_mwpm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock was compared and passed. The record left ``runs/signoff.csv``
unchanged, since every recorded figure equals r21's. Every project check
passed on both designs (four-state reset run, reset fanout, floorplan, clock
checks at SS and FF, SLVT share, scan shift through 16 chains, the abstract
check on both abstracts and its failing case on the square abstract, and for
the ECO the banned-cell, macro and pin checks with their failing cases),
except the model check, which gave the findings below. Its failing case
failed on the one moved arc alone. ``make signoff`` therefore ended with an
error from the model check alone.

One commit, one database
------------------------

The sha256 of r23's final databases and GDS, against those of release run
r22 (``runs/19-release-r22.rst``)::

   5b7207544d128c9a227b502c80e9358d6a3aa6e2f4a55457722cf6af35e63c06  campion_mwpm/6_final.odb      same as r22
   47d2f226b4219d9091241d57e879338be427bcb7304782c4eb6145ad0b4bb213  campion_mwpm/6_final.gds      same as r22
   336eb600ceeabd681c5efe321dd5fa4e68f77e906ad9133f4ba7e374b6aeaef0  campion_mwpm_eco/6_final.odb  same as r22
   d23705bf92511607d049986830947e930391a0d1b764b16517a0d706173d966b  campion_mwpm_eco/6_final.gds  same as r22

r22's build folder was on the machine that this one replaced, so the
comparison is with the hashes in r22's record, not by
``scripts/compare_builds.sh``. The committed files rebuild the same four
files on another machine.

Figures
-------

r23's sign-off figures equal r22's, r21's and r20's: setup at SS +13.2 ps
(frozen) and +6.0 ps (ECO), hold at FF +6.7 ps and +8.5 ps, power on the
workload 81.51 mW for the frozen design, static IR drop 1.25% (7.85 mV).

Model check
-----------

The commit's models carry the output-load correction and are timed at an
ideal input edge. Their check gave the findings that the same flow had
given on r21's databases:

================ ========= ========= =========
Design           SS        TT        FF
================ ========= ========= =========
Frozen           10        15        PASS
ECO              10        8         PASS
================ ========= ========= =========

The next commit (848b1b9) times the models at the slews that the sign-off
driver gives at each pin. Its views and model check, run on copies of
r23's final databases of both designs, found at most 3.3 ps of difference
on every port but two, and these findings::

   frozen SS  scan_in[15] input_hold differs by +8.87 ps (flat 94.72, model 103.59)
   frozen SS  scan_out[15] output_setup differs by +6.25 ps (flat 309.02, model 315.27)
   frozen TT  scan_in[15] input_setup differs by -6.74 ps (flat 291.28, model 284.54)
   frozen TT  scan_in[15] input_hold differs by +9.54 ps (flat 43.30, model 52.84)
   frozen TT  scan_out[15] output_setup differs by +6.99 ps (flat 343.43, model 350.42)
   frozen FF  scan_in[15] input_setup differs by -6.53 ps (flat 347.59, model 341.06)
   frozen FF  scan_in[15] input_hold differs by +7.64 ps (flat 16.66, model 24.30)
   frozen FF  scan_out[15] output_setup differs by +6.66 ps (flat 363.01, model 369.67)
   ECO SS     scan_in[15] input_setup differs by -6.14 ps (flat 185.33, model 179.19)
   ECO SS     scan_in[15] input_hold differs by +8.58 ps (flat 98.12, model 106.70)
   ECO SS     scan_out[15] output_setup differs by +6.52 ps (flat 308.58, model 315.10)
   ECO TT     scan_in[15] input_setup differs by -6.84 ps (flat 287.87, model 281.03)
   ECO TT     scan_in[15] input_hold differs by +9.41 ps (flat 45.68, model 55.09)
   ECO TT     scan_out[15] output_setup differs by +7.08 ps (flat 343.00, model 350.08)
   ECO FF     scan_in[15] input_setup differs by -6.67 ps (flat 345.16, model 338.49)
   ECO FF     scan_in[15] input_hold differs by +7.47 ps (flat 18.65, model 26.12)
   ECO FF     scan_out[15] output_setup differs by +6.81 ps (flat 362.37, model 369.18)

Both ports belong to the ``axi_clk`` scan chain and are budgeted on
``clk``. A probe of the frozen design at SS, with the slews on the ports and
the derates off, timed the path to ``scan_out[15]`` twice: with a ramp of
the driver's slew at each pin, as the model is written, the ``clk`` edge
reaches the root buffer's input 14.5 ps after the pin with a 209 ps edge;
with the BUFx2 driver through the routed port net, as flat timing has it,
76.9 ps after the driver's input with a 171 ps edge. In the wrapper the
driver reaches the model's pin in 66.0 ps into its lumped 19.95 fF. The root
buffer's output is therefore about 6.6 ps later in the wrapper, a
difference that cancels on every port whose budget and check share a clock
(integration notes, section Timing models).
