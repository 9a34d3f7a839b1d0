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

The routed and filled frozen design of run r20, the release run: weight
banks in mirrored pairs on the north and east outer edges, the queue in the
west leg, the M8 and M9 straps, and the notch (shaded) left to the greedy
decoder. `doc/layout.png` (`make layout-picture-final`) and
`doc/congestion.png` (routed track usage per gcell, `make congestion-map`:
89 gcells outside the macros at 100%, none over) are generated from the
final database of r20.

## Status

**Release 1.0 is commit 512d5c9.** Run r20 is `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of that commit with an empty build
folder, 2 h 25 min (`runs/17-release-r20.rst`). Under the release bars,
which compare the figures with r19's record in `runs/signoff.csv`:

- Frozen design: `SIGNOFF PASS campion_mwpm: 28 passed; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults`.
- ECO design: `SIGNOFF PASS campion_mwpm_eco: 29 passed; not applicable:
  lock, antenna, rebuilt, levels, faults`.
- Every project check passes on both: four-state reset run, reset fanout,
  floorplan and starting utilization, clock trees after the tree stage,
  the clock check on the final databases at SS and FF, SLVT share, scan
  shift through all 16 chains, and for the ECO no banned instance, the 9
  macros and 676 pins exactly as frozen.
- `make signoff` ended without an error, and `signoff/pending` is empty.

Not applicable, with sign-off's reasons: `lock`, since the release clone
has no locked copy beside it to compare with (`signoff lock` in the working
checkout of the same files reads `LOCK PASS`); `antenna`, since the kit
has no antenna rules; `rebuilt` and `faults`, since none is listed;
`levels`, since no macro is a hardened block; and `frozen` in the frozen
design's own configuration, which freezes nothing.

Closed, each shown by run r20 unless named:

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
- Clock-pin slew 42.8 ps at TT (limit 60; r17: 64.4), since each SRAM has a
  clock leaf of its own; the trees' balance 0.1 ps at SS and 24.5 ps at FF
  (limit 30; r17: 35.0) after the axi_clk root buffers' Vt balance.
- Port registers: the post-route port-leaf swap of 6083c0b left none past
  30 ps of the clock's mean (worst -26.8 ps at SS; r19: -32.2 ps).
- Hold is positive at every corner (+6.7 ps at FF), and sign-off's port skew
  is 25.9 ps of its 50 ps.
- Latency is measured at its worst: 50 cycles for eight problems that need
  three predecoder rounds (limit 50).
- Mutants: the default draw catches 29 of 30 and 19 of 20, the `--seed 2`
  draw 28 of 30 and 20 of 20; the four survivors are answered in
  `doc/verification.rst`.
- The kit-update ECO keeps the macros and all 676 pins as frozen and leaves
  no banned instance; in r20 it replaced one banned cell and closed by 34
  Vt swaps, with no cell added and no net rerouted (r18: 13 buffers and 22
  nets rerouted).
- CI passes on a fresh clone with an empty HOME: 962 s at commit 512d5c9.

Open:

- Reproducibility: the databases of r18 and r19 are byte-identical up to the
  tree stage and differ from the clock-tree repair stage on, with the same
  stage figures. The cause is found but not removed: the repair stage's
  `optimize_mirroring` breaks ties between nets of equal half-perimeter in
  the order of a hash table keyed by the nets' memory addresses, and those
  addresses depend on what the process allocated before. The two databases
  differ in only two abutting clock delay buffers (`delaybuf_10_clk` and
  `delaybuf_11_clk`), either of which, mirrored, shortens the same net. On
  the database written just before mirroring in a probe of the stage,
  six separate mirroring runs (three with address randomization off) gave
  one result, r18's; the stage itself, run in the probe, gave r19's. r20
  took r18's branch, and its clock-tree, global-route and first routed
  databases are byte-identical to r18's (`runs/17-release-r20.rst`,
  Reproducibility). Mirroring in a process that has only read the database
  would remove the difference; the flow does not do so, since the change
  would move every later database of the release.

## Targets

Figures are from run r20 (`make signoff SIGNOFF_ARGS=--release`, a fresh
clone of commit 512d5c9), from each design's own sign-off run, the ECO's
under the updated extraction rules, and from the project's checks in the
same run. Figures that rest on the SRAM macros' typical-only Liberty are
estimates.

| Target | Limit | Frozen design | ECO design | Source |
| --- | --- | --- | --- | --- |
| Core clock | 1.0 GHz at SS with 5% OCV | setup SS +13.2 ps, TT +154.3 ps, FF +217.8 ps | setup SS +6.0 ps, TT +149.8 ps, FF +213.6 ps | r20 sign-off runs |
| Hold | every corner | func SS +14.6 ps, TT +12.2 ps, FF +6.7 ps | func SS +14.8 ps, TT +12.6 ps, FF +8.5 ps | r20 sign-off runs |
| Scan shift | 100 MHz | setup +4.45 ns at SS, hold +6.7 ps at FF; all 16 chains shift through the final netlist | setup +4.44 ns at SS, hold +8.5 ps at FF; all 16 chains shift | r20 sign-off runs, scan shift simulation |
| Slew | 0.32 ns | 0 pins over (worst 0.299 ns at SS) | 0 pins over (worst 0.3196 ns at SS) | r20 sign-off runs |
| Port skew | 50 ps (sign-off), 30 ps (project clock check) | 25.9 ps; worst port register -26.8 ps at SS | 26.6 ps; -27.5 ps at SS | r20 sign-off runs, clock check |
| Clock-pin slew | 60 ps at TT | 42.8 ps | 43.0 ps | r20 sign-off runs |
| AXI clock | 500 MHz, divide-by-two of `clk`; trees within 30 ps | mean insertion 486.9 ps against 486.8 ps for `clk` at SS (0.1 ps), 24.5 ps apart at FF | 490.7 against 492.4 ps (-1.7 ps), 23.8 ps at FF | r20 clock checks |
| Outline | 237.6 um square (56,450 to 56,460 um2) | 56,454 um2 | 56,454 um2 | r20 sign-off runs (`goals`) |
| Static IR drop | 3% | 1.25% (7.85 mV) | 1.25% (7.90 mV) | r20 sign-off runs |
| Power | from the workload | 81.51 mW at SS | 81.57 mW | r20 sign-off runs |
| Latency | 50 cycles without bank conflicts | 50 cycles | 50 cycles | r20 sign-off runs (`bench`, `goals`) |
| Sustained rate | one ten-node problem every 12 cycles | one every 9.03 cycles | one every 9.03 cycles | r20 sign-off runs |
| DRC, LVS, routing | none | 0 judged DRC markers, 0 opens, shorts or router violations | 0, 0 | r20 sign-off runs |
| Cells | at most 1.5 x 100,000 planned | 88,862 synthesized, 103,207 placed | 103,207 placed | r20 sign-off runs |
| Coverage | 90% of lines and branches | 99.3% lines, 97.8% branches | same bench | r20 sign-off runs, CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | same bench | r20 sign-off runs, CI |
| Banned instances | none after the kit update | 1 (HB4xp67 SLVT) | 0 | r20, `make eco-checks` |
| Macros and pins | as frozen | frozen | 9 macros and 676 pins equal | r20, `make eco-checks` |
| SLVT share | at most 28% of instances | 2.21% | 2.24% | r20, SLVT check |
| Starting utilization | 46% | 46.1% on the 237.6 um outline | same outline | r20, floorplan check |

`runs/signoff.csv` holds r19's recorded figures (`make signoff
SIGNOFF_ARGS=--record` at commit d416a70, `runs/16-closure-r18-r19.rst`),
against which r20's release bars compared r20's own within 2%.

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
threads). The cause found then was scan stitching, which took the order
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
