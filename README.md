# Campion-MWPM

Campion-MWPM is one slice of a surface-code decoder chip. It takes decoding
problems of up to 16 defects from the syndrome aggregator, removes easy pairs
with a predecoder, and finds the minimum-weight perfect matching of what is
left (at most ten nodes) by trying all 945 matchings, 105 in each cycle.
Problems that keep more than ten nodes leave unchanged on the overflow port
for the greedy decoder. Weights come from eight 256x64 SRAM banks, problems
wait in one 64x256 SRAM queue, and configuration uses AXI4-Lite. The block is
closed flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) on an L-shaped outline of
237.6 um, and a late kit update is applied to it by ECO.

<img src="doc/layout.png" alt="Routed block" width="360">

The routed and filled frozen design of run r19: weight banks in mirrored
pairs on the north and east outer edges, the queue in the west leg, the M8
and M9 straps, and the notch (shaded) left to the greedy decoder.
`doc/layout.png` (`make layout-picture-final`) and `doc/congestion.png`
(routed track usage per gcell, `make congestion-map`: 98 gcells outside the
macros at 100%, none over) are generated from the final database of r19.

## Status

**The frozen design gives SIGNOFF PASS; the project's clock check fails on
it by 2.2 ps; the ECO design gives SIGNOFF PASS, and the same clock check fails on it by 1.6 ps; release 1.0 is not given.** Run r19 is `make
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit d416a70 with an
empty build folder (`runs/16-closure-r18-r19.rst`):

- Frozen design: `SIGNOFF PASS campion_mwpm: 27 passed; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults, record` (the record item
  is renewed, not judged, in a `--record` run). The project checks pass
  (four-state reset run, reset fanout, floorplan and starting utilization,
  clock trees after the tree stage, SLVT share, scan shift through all 16
  chains) except the clock check on the final database at SS: port
  registers `corr_data[75]` -32.2 ps and `ovf_data[36]` -30.6 ps from the
  clock's mean (limit 30 ps, Campion-MWPM specification, section Clock trees). Sign-off's own port skew
  reads 30.6 ps against its 50 ps. At FF the check passes.
- ECO design: `SIGNOFF PASS campion_mwpm_eco: 28 passed; not applicable:
  lock, antenna, rebuilt, levels, faults, record`. The ECO checks pass (no
  banned instance, the 9 macros and 676 pins exactly as frozen, SLVT share,
  scan shift) except the same clock check at SS: `corr_data[75]` -31.6 ps and
  `ovf_data[36]` -30.6 ps. In r19 the ECO needed only 39 Vt swaps.

The clock check's miss comes from the post-route port-leaf swap, which
refused 53 swaps in r19 under a rule that was too strict. Commit 6083c0b
changes the rule; on r19's reroute database in a scratch folder it leaves
no port register past 30 ps (worst -25.2 ps) with setup and hold unchanged.
No `make signoff` has run at 6083c0b. signoff/pending is empty from the
commit after 32135c6 on, ahead of a `--release` run that decides whether
6083c0b closes the clock check; until that run lands, the two clock-check
misses above stay open.

Run r18 (commit a6f1f53, the flow before the reroute margin of d416a70)
signed off the ECO design and failed the frozen design by 0.8 ps of slew
on one pin, with every project check passing.

`runs/signoff.csv` holds r19's recorded figures.

Closed, each shown by run r19 unless named:

- The frozen design signs off in one `make signoff` from a clean checkout
  on the 237.6 um outline, the 4.32 um step nearest 46% for the frozen
  netlist (46.1%); the floorplan check fails on the old 233.28 um outline
  (`runs/13-outline-calibration-r15-r16.rst`).
- The estimate that repair sees before detailed routing is calibrated per
  layer against extraction (r16: first route +19.7 ps against -1.3 ps
  estimated; r19: +2.4 ps against +10.6 ps).
- Electrical: r14's slew pins, r17's AXI input slews (the input buffers now
  stand at their pins) and r18's clock-gate enable (the reroute repair's
  30% slew margin) are closed: no pin over the limit at any corner.
- Clock-pin slew 42.1 ps at TT (limit 60; r17: 64.4), since each SRAM has a
  clock leaf of its own, and the trees' balance 16.0 ps at SS (limit 30;
  r17: 35.0) after the axi_clk root buffers' Vt balance.
- Hold is positive at every corner (+5.0 ps at FF), and sign-off's port skew
  is within its 50 ps.
- Latency is measured at its worst: 50 cycles for eight problems that need
  three predecoder rounds (limit 50).
- Mutants: the default draw catches 29 of 30 and 19 of 20, the `--seed 2`
  draw 28 of 30 and 20 of 20; the four survivors are answered in
  `doc/verification.rst`.
- The kit-update ECO keeps the macros and all 676 pins as frozen and leaves
  no banned instance; in r18 it needed 13 buffers and every new net routed,
  in r19 only Vt swaps.
- CI passes on a fresh clone with an empty HOME: 756 s at commit d416a70.
  The later commits change the post-route swap (which CI does not run) and
  documents.

Open:

- The project clock check on the frozen design (r19, above), in
  `signoff/pending` with its figure, and its fix (6083c0b) not yet run
  through `make signoff`.
- Release 1.0: no `make signoff SIGNOFF_ARGS=--release` has run. The
  release bars and `--record` are refused together (make stops on the
  pair), so the release run follows a recorded run of the same flow.
- Reproducibility: the databases of r18 and r19 are byte-identical up to the
  tree stage and differ from the clock-tree repair stage on, as r16's and
  r17's did, with the same stage figures; the cause is not found.

## Targets

Figures are from run r19 (`make signoff SIGNOFF_ARGS=--record`, a fresh
clone of commit d416a70), from each design's own sign-off run, the ECO's
under the updated extraction rules, and from the project's checks in the
same run. Figures that rest on the SRAM macros' typical-only Liberty are
estimates.

| Target | Limit | Frozen design | ECO design | Source |
| --- | --- | --- | --- | --- |
| Core clock | 1.0 GHz at SS with 5% OCV | setup SS +15.3 ps, TT +149.3 ps, FF +206.0 ps | setup SS +5.2 ps, TT +140.7 ps, FF +200.4 ps | r19 sign-off runs |
| Hold | every corner | func SS +7.6 ps, TT +8.9 ps, FF +5.0 ps | func SS +9.1 ps, TT +7.3 ps, FF +4.7 ps | r19 sign-off runs |
| Scan shift | 100 MHz | setup +4.44 ns at SS, hold +5.0 ps at FF; all 16 chains shift through the final netlist | setup +4.44 ns at SS, hold +4.7 ps at FF; all 16 chains shift | r19 sign-off runs, scan shift simulation |
| Slew | 0.32 ns | 0 pins over (worst 0.313 ns at SS) | 0 pins over (worst 0.317 ns at SS) | r19 sign-off runs |
| Port skew | 50 ps (sign-off), 30 ps (project clock check) | 30.6 ps; worst port register -32.2 ps at SS (miss) | 30.2 ps; -31.6 ps at SS (miss) | r19 sign-off runs, clock check |
| Clock-pin slew | 60 ps at TT | 42.1 ps | 42.5 ps | r19 sign-off runs |
| AXI clock | 500 MHz, divide-by-two of `clk`; trees within 30 ps | mean insertion 509.4 ps against 493.4 ps for `clk` at SS (16.0 ps), 23.4 ps apart at FF | 512.8 against 498.4 ps (14.4 ps), 22.9 ps at FF | r19 clock checks |
| Outline | 237.6 um square (56,450 to 56,460 um2) | 56,454 um2 | 56,454 um2 | r19 sign-off runs (`goals`) |
| Static IR drop | 3% | 1.20% (7.59 mV) | 1.21% (7.64 mV) | r19 sign-off runs |
| Power | from the workload | 81.49 mW at SS | 81.55 mW | r19 sign-off runs |
| Latency | 50 cycles without bank conflicts | 50 cycles | 50 cycles | r19 sign-off runs (`bench`, `goals`) |
| Sustained rate | one ten-node problem every 12 cycles | one every 9.03 cycles | one every 9.03 cycles | r19 sign-off runs |
| DRC, LVS, routing | none | 0 judged DRC markers, 0 opens, shorts or router violations | 0, 0 | r19 sign-off runs |
| Cells | at most 1.5 x 100,000 planned | 88,862 synthesized, 103,260 placed | 103,260 placed | r19 sign-off runs |
| Coverage | 90% of lines and branches | 99.3% lines, 97.8% branches | same bench | r19 sign-off runs, CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | same bench | r19 sign-off runs, CI |
| Banned instances | none after the kit update | 1 (HB4xp67 SLVT) | 0 | r19, `make eco-checks` |
| Macros and pins | as frozen | frozen | 9 macros and 676 pins equal | r19, `make eco-checks` |
| SLVT share | at most 28% of instances | 2.17% | 2.21% | r19, SLVT check |
| Starting utilization | 46% | 46.1% on the 237.6 um outline | same outline | r19, floorplan check |

## Tools

The build uses the tools installed on the machine and reads the ASAP7 platform
where it lies (`$FLOW_HOME/platforms/asap7`). Nothing from the kit is copied
into the repository.

- GNU make, Python 3, gzip and sha256sum
- Yosys with the built-in `read_slang` front end
- OpenROAD and OpenSTA (`openroad`, `sta`)
- Verilator, for the testbench
- KLayout and its Python module (`$PYTHON_EXE`), for the GDS stream and the pictures
- the `signoff` command, which judges every result (`signoff help`)

`.ci/run` installs the Debian packages that the build needs and checks that
the others are present.

## Building and testing

| Command | What it does |
| --- | --- |
| `make` | Synthesis, place and route to GDS and the hand-off views, with the placed-database check |
| `make synth` | Yosys synthesis to `build/campion_mwpm/1_synth.v`, with cell and timing reports |
| `make synth-units` | A hierarchical synthesis that reports cells by unit |
| `make test` | `signoff run signoff/campion_mwpm.toml --only lock,design,bench` |
| `make check-reset-fanout` | The asynchronous reset outputs reach only their synchronous copies and the port gates |
| `make ci` | Everything CI runs (see below) |
| `make place`, `cts`, `grt`, `drt`, `reroute`, `swap`, `final`, `gds` | The flow up to that stage; `reroute` is the post-route repair stage, which routes the whole block again |
| `make views` | Abstract LEF, netlists with and without physical cells, SDC per mode, SPEF per corner, GDS and a Liberty view for each corner, one corner a session |
| `make checks` | The project's own checks on the final database: four-state reset run, SLVT share, scan shift through all 16 chains, clock skew and insertion, floorplan and starting utilization on the L |
| `make rc-calibration` | Estimate before detailed routing against extraction after it, fitted per layer and via (`scripts/rc_compare.py`) |
| `make congestion-map`, `make layout-picture-final` | `doc/congestion.png` and `doc/layout.png` from the final database |
| `make kit-update` | Reads the installed kit and writes the kit update into `build/campion_mwpm_eco/kit`: banned cells, replacements, extraction rules and layer RC with M2 to M4 capacitance raised by 10% |
| `make eco-all` | The kit-update ECO on the frozen database (`make eco-kit`), its GDS, its timing before and after under the update (`kit-timing`), one net compared under both rules (`kit-net-cap`), and its hand-off views (`eco-views`) |
| `make eco-checks` | Banned instances, macros and pin table against the frozen database, each with its failing case, and the SLVT, scan and clock checks on the ECO database |
| `make signoff` | The whole flow, then the frozen design's sign-off run and checks beside the ECO, then the ECO's sign-off run and checks (hours, outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars against it (the two are refused together) |

Every stage reruns when the content of its inputs changes, not their dates, so
a fresh checkout rebuilds only what differs. Each route stage also reruns when
one of its own settings in `flow/route.mk` changes. Thread counts are pinned:
`NUM_THREADS` (8 by default) for every stage but detailed routing, which runs
alone on `ROUTE_THREADS` (14). Up to r15, runs did not repeat to the last
digit (placement of r11 ended 27 um of wire away from r9's at the same 8
threads). The cause that we found is scan stitching, which took the order
of flops at the same x from a Python set, and string hashing changes from
one process to the next (the databases of r9 and r11 no longer exist, so
that pair was not compared again). A repeat of r15's placement gave byte-identical databases up to
global placement (floorplan, power grid, scan swap, crossbar matrix and
global placement, three global placements of the same input at 8 threads)
and a different stitched database. With the tie broken by position and
name (commit 900ba1e), two stitches of the same placement are identical.

CI runs `.ci/run`, which calls `make ci`:

- the testbench, its mutants and its coverage through sign-off (`lock`,
  `design`, `bench`, `mutants` and `coverage`)
- the reset fan-out check on the synthesized netlist
- synthesis and the flow through placement
- the placed-database check, which fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply,
  and must fail on a copy of the constraints that names a missing port
- `signoff run --early` on the placed database
- the floorplan check (`scripts/check_floorplan.py`) and its failing case

## Simulation models

The testbench and sign-off take the SRAM models from `sim/`, named by the
`[[macro]]` entries of `signoff/campion_mwpm.toml`, because the kit ships an
empty stub for the queue macro and a bank model that ORs writes. The kit's
clock gate needs no entry, since sign-off models kit cells from their Liberty.
`sim/ICGx1_ASAP7_75t_R.sv` serves the project's own simulations outside
sign-off. None of the models is listed in `design.json`, so synthesis never
reads them.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with the kit cells and macros behind wrappers |
| `sim/` | Simulation models of the SRAM macros and the clock gate |
| `tb/` | The self-checking testbench |
| `model/` | The reference model and the test-case generator |
| `tests/cases/` | Generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own SDC |
| `flow/` | Synthesis and place-and-route scripts and settings |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Interface and unit specifications, design review, integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
