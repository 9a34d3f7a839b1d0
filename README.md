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

The routed and filled frozen design of run r26, the record run of release
1.0.3: weight banks in mirrored pairs on the north and east outer edges,
the queue in the west leg, the M8 and M9 straps, and the notch (shaded)
left to the greedy decoder. `doc/layout.png` (`make layout-picture-final`)
and `doc/congestion.png` (routed track usage per gcell, `make
congestion-map`: 84 gcells outside the macros at 100%, none over) are
generated from the final database of r26; the layout picture is byte for
byte the one that release 1.0's database gave, since it draws macros,
straps and the outline.

## Status

**Release 1.0.3 is commit 85b4693, a candidate until its release run
ends.** Release run r27, `make signoff SIGNOFF_ARGS=--release
SIGNOFF_RUN=r27` from a fresh clone of it, built final databases and GDS
of both designs byte-identical to r26's, and the frozen design's sign-off
under the release bars gave SIGNOFF PASS (29 passed, record 21 of 21). The
run was stopped before the ECO design's sign-off, the model check and the
generated tables had ended (`runs/27-release-r27.rst`). Release 1.0.2 is
commit 116bf1c (run r24). The figures below are from record run r26,
`make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r26` from a fresh clone of
commit e11649d on a newly set-up machine with an empty build folder and
the locked limits beside the clone, 3 h 44 min (`runs/25-record-r26.rst`).
Its commit builds release 1.0.3's databases; later commits change
documents, records, comments and the testbench only. Since the commit
after afea32a the testbench compares every bit that a register read
returns, so the bits that the interface leaves undefined in `STATUS`,
`CONTROL` and `BOUNDARY` must read 0 (`runs/28-undefined-register-bits.rst`);
release 1.0.3's testbench compares only their defined bits.
r26 renewed `runs/signoff.csv`, against which the release bars compare.

| Version | Commit | Run | What changed |
| --- | --- | --- | --- |
| 1.0 | 512d5c9 | r20 | First release: both designs sign off under the release bars |
| 1.0.1 | 0bd6de2 | r22 | One commit builds one database: mirroring in a process of its own, GDS without dates and with the L on BOUNDARY; the abstract is the L; timing models carry the block's OCV and are checked against flat timing; SRAM power table by part |
| 1.0.2 | 116bf1c | r24 | Liberty models: the SDC's output load no longer counted twice in the clock-to-output tables, and every arc timed at the slews that the specification's driver gives at each pin; the model check passes on every port but `scan_in[15]` and `scan_out[15]`. The databases and GDS are 1.0.1's |
| 1.0.3 | 85b4693 | r27, not ended (record r26) | A buffer beside the `clk` pin, and a last repair stage on the routed database; the model check passes on every port of both designs at three corners; power and static IR judged on the decoding window of the workload run; worst-path table labels skew-limited paths by their skew |

Releases 1.0.1 and 1.0.2 stay buildable from their commits, whose flow
builds their own databases. Release 1.0 stays buildable from commit
512d5c9, but its clock-tree repair stage can take either branch of the
mirroring tie described below, so two builds of that commit can differ.

In r26:

- Frozen design: `SIGNOFF PASS campion_mwpm: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record`, with the lock
  compared (the record item does not apply in a record run).
- ECO design: `SIGNOFF PASS campion_mwpm_eco: 29 passed; not applicable:
  antenna, rebuilt, levels, faults, record`.
- Every project check passes on both designs, the model check on every
  port at SS, TT and FF included, and `make signoff` ended without an
  error. `signoff/pending` is empty.
- `signoff run --release` on r26's build against r26's record gave SIGNOFF
  PASS for both designs (29 and 30 passed, the record item included), so
  the release bars pass on these databases.


Not applicable, with sign-off's reasons: `antenna`, since the kit has no
antenna rules; `rebuilt` and `faults`, since none is listed; `levels`,
since no macro is a hardened block; and `frozen` in the frozen design's
own configuration, which freezes nothing.

Closed:

- The Liberty models' clock pin. A `BUFx12_ASAP7_75t_L` 3 um north of the
  `clk` pin (`clk_input_buffer`, `CLK_INPUT_BUFFER` in `flow/route.mk`)
  drives what was 110 um of port net between the pin and the tree's root,
  so the pin takes 1.49 fF in place of 19.95 fF. In r26 the model check
  passes on every port of both designs at SS, TT and FF, `scan_in[15]` and
  `scan_out[15]` included (largest difference 2.58 ps at SS, 1.89 ps at TT
  and 1.23 ps at FF on the frozen design; 3.00, 1.89 and 1.22 ps on the
  ECO design), and `make clock-driver-report` puts the model's
  clk-to-output within 0.09 to 1.52 ps of flat timing at SS and 0.10 to
  0.57 ps at FF for a BUFx2, BUFx4 or BUFx12 on `clk` (release 1.0.2: up
  to 24.3 ps at SS). The integration notes (section Timing models) give
  what the chip drives.
- The last repair stage (`make repair`, `flow/last_repair.tcl`). It
  extracts the swapped routed database, times it at SS and FF as sign-off
  does, repairs setup, hold, slew and capacitance by sizing and buffering,
  legalizes only new and resized cells and routes again only the nets
  that changed, and fails on any net left without wire. In r26 it mended
  the two misses that r25's flow had left (hold -0.34 ps at FF into the
  scan input of `u_gather.u_crossbar.stage_offset[2][0]`, and 0.3276 ns of
  slew on `_124931_/A`) with 7 buffers and one
  resize, 14 nets routed again, no router violation. The full second
  route of the reroute stage stays, since the first route leaves 224 slew
  and capacitance misses whose repair changes 16,662 nets (Floorplan and
  power grid, section Stages).
- Power and static IR on the decoding window. The workload run prints the
  window of sustained decoding (3,641 cycles, from the acceptance of the
  first problem of the sustained set to its last correction; the table
  load lies before it), and sign-off's power check reads its activity from
  that window alone. In r26: standard cells 15.88 mW at SS (8.12 mW over
  the whole run in release 1.0.2), banks read 0.31 to 0.32 times a cycle
  (0.028), static drop 1.114% on VDD and 1.329% on VSS (1.11% and 1.25%),
  so the grid stands. The first half of the window gives 15.945 mW,
  +0.41% (`make power-half-window`). The chip budgets the specification's
  48 mW for the nine macros plus 15.9 mW of standard cells, 63.9 mW at SS
  (Integration notes, section SRAM power).
- Clock skew on the worst paths. `make worst-paths` labels a path by its
  skew where the skew costs more than the path's slack (22 rows of r24's
  table). The worst setup path, `u_scheduler.pending[7]` to `pending[44]`
  in r26 (+13.0 ps), has -78.6 ps of skew. The clock tree report shows an
  imbalance, not chosen skew (`runs/24-clock-skew-scheduler.rst`):
  `pending[44]` sits alone on a branch buffer with no leaf, 64 ps earlier
  than its neighbours (Open, below).
- Reproducibility. `optimize_mirroring` breaks ties between nets of equal
  half-perimeter in the order of a hash table keyed by the nets' addresses,
  and in the process that had placed and repaired the design those
  addresses followed the repair threads. Mirroring runs in a process that
  has only read the database, after detailed placement and after
  clock-tree repair (`flow/mirror.tcl`), and the GDS is written with zero
  library dates. `scripts/compare_builds.sh` found the final databases and
  GDS of both designs byte-identical between r21, r22, r23 and r24, and
  fails on r18 against r19. r26, on another newly set-up machine, repeated
  r25's stage figures up to the Vt swaps.
- The LEF abstract is the L. Its obstructions cover the die less the notch
  on M1 to M9, the pad layer and the six Vt layers, and no obstruction or
  pin lies in the notch. `make check-abstract` passes on both designs'
  abstracts in `make signoff`, and fails on the square abstract that
  release 1.0's flow writes from the same database (`make
  check-abstract-square`) and on ten hand-written cases in CI. The GDS
  carries the L on the kit's BOUNDARY layer.
- The SRAM power table (`doc/sram_power.rst`, from r26) is generated from
  the power check's report, with each macro's clock, enable, address and
  data, and leakage parts and its reads and writes per cycle on the
  decoding window. A bank and the queue draw alike because the two kit
  views carry the same power values and the clock part dominates; the
  power check counts no internal power on the address and data buses.
- The port register, clock, electrical and hold items closed in release
  1.0 stay closed with r26's figures (Targets).
- CI passes on a fresh clone with an empty HOME: 725 s at commit 0bd6de2,
  921 s for the landing of commit 8b0b4df, about 15 minutes for commit
  e11649d beside r26's synthesis and placement, and 1,079 s for commit
  f98f84d beside two sign-off runs, 1,905 s for commit b2cbd2e beside
  r27's routing, and 776 s for commit 5a87fed with nothing beside it, on
  the build machine.

Open:

- The end of release run r27. Its ECO sign-off under the release bars,
  the model check and the generated tables did not run to the end, so
  release 1.0.3 rests on r27's byte-identical databases and on r26's
  checks of them. A release run from a fresh clone of 85b4693, or of a
  later commit that changes only documents, closes it.
- The scheduler's clock imbalance. `u_gather.u_scheduler.pending[44]` is
  alone on the branch buffer `clkbuf_5_11__f_clk_regs`, without a leaf
  buffer, and its clock arrives about 64 ps before its neighbours', which
  sets the block's worst setup path. An in-memory trial on r24's
  clock-tree database with estimated wires, which moved it to the nearest
  leaf and the far leaves to nearer branch buffers, raised the worst path
  into it from +38.3 to +83.4 ps, with the design's worst setup at SS and
  hold at FF unchanged (9.0 and 3.0 ps). It is the next candidate for the
  clock-tree stage, and not in release 1.0.3, since no run at placement or
  global route has yet shown the change safe.
- The `axi_clk` balance. The tree stage adds `BUFx4_ASAP7_75t_L` buffers at
  the `axi_clk` root until its mean arrival at SS is within half a step of
  `clk`'s, with `AXI_BALANCE_STEP` = 16 ps, but each buffer moves it by
  about 24 ps, so with the clock input buffer the loop stopped 13.3 ps
  past `clk`. On the final databases `axi_clk` arrives 22.6 ps after `clk`
  at SS (ECO 21.9 ps), within the project's 30 ps but up from 0.1 to
  1.7 ps in releases 1.0 to 1.0.2. A smaller balance cell or a stop at
  the smallest difference would bring it back.
- The sign-off power total adds the specification's macro power to the
  macro views' own, so its 89.37 mW counts the macros twice. The static
  drop is therefore judged with the macros drawing more than the
  specification's figures, which is on the safe side.

## Targets

Figures are from run r26 (`make signoff SIGNOFF_ARGS=--record`, a fresh
clone of commit e11649d), from each design's own sign-off run, the ECO's
under the updated extraction rules, and from the project's checks in the
same run. Figures that rest on the SRAM macros' typical-only Liberty are
estimates.

| Target | Limit | Frozen design | ECO design | Source |
| --- | --- | --- | --- | --- |
| Core clock | 1.0 GHz at SS with 5% OCV | setup SS +13.0 ps, TT +151.6 ps, FF +214.1 ps | setup SS +8.2 ps, TT +145.7 ps, FF +209.0 ps | r26 sign-off runs |
| Hold | every corner | func SS +27.05 ps, TT +19.9 ps, FF +6.9 ps | func SS +26.3 ps, TT +19.2 ps, FF +6.2 ps | r26 sign-off runs |
| Scan shift | 100 MHz | setup +4.44 ns at SS, hold +6.9 ps at FF; all 16 chains shift through the final netlist | setup +4.43 ns at SS, hold +6.2 ps at FF; all 16 chains shift | r26 sign-off runs, scan shift simulation |
| Slew | 0.32 ns | 0 pins over (worst 0.3025 ns at SS) | 0 pins over (worst 0.3186 ns at SS) | r26 sign-off runs |
| Port skew | 50 ps (sign-off), 30 ps (project clock check) | 25.0 ps; 0 of 823 port registers past 30 ps | 25.7 ps | r26 sign-off runs, clock check |
| Clock-pin slew | 60 ps at TT | 40.2 ps | 40.7 ps | r26 sign-off runs |
| AXI clock | 500 MHz, divide-by-two of `clk`; trees within 30 ps | mean insertion 467.8 ps against 445.3 ps for `clk` at SS (22.6 ps), 6.8 ps apart at FF | 472.0 against 450.1 ps (21.9 ps), 6.6 ps at FF | r26 clock checks |
| Outline | 237.6 um square (56,450 to 56,460 um2) | 56,454 um2 | 56,454 um2 | r26 sign-off runs (`goals`) |
| Static IR drop | 3% | VDD 1.114%, VSS 1.329% (8.37 mV), decoding window | VDD 1.114%, VSS 1.341% (8.45 mV) | r26 sign-off runs |
| Power | from the workload | 89.37 mW at SS in the check on the decoding window (macros counted twice); 63.9 mW with the specification's macro power | 89.56 mW in the check | r26 sign-off runs, `doc/sram_power.rst` |
| Power over the whole workload run, mostly table loading | for comparison only | 81.51 mW in the check (release 1.0.2, r24) | 81.57 mW | r24 sign-off runs |
| Latency | 50 cycles without bank conflicts | 50 cycles | 50 cycles | r26 sign-off runs (`bench`, `goals`) |
| Sustained rate | one ten-node problem every 12 cycles | one every 9.03 cycles | one every 9.03 cycles | r26 sign-off runs |
| DRC, LVS, routing | none | 0 judged DRC markers, 0 opens, shorts or router violations | 0, 0 | r26 sign-off runs |
| Cells | about 50,000 placed (Campion-MWPM requirements, opening paragraph) | 103,210 placed, 88,862 synthesized | 103,210 placed, 88,862 synthesized | r26 sign-off runs |
| Sign-off size bar | at most 150,000 synthesized cells (1.5 times the limits' setting of 100,000) | 88,862 | 88,862 | r26 sign-off runs |
| Coverage | 90% of lines and branches | 99.3% lines, 97.8% branches | same bench | r26 sign-off runs, CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | same bench | r26 sign-off runs, CI |
| Banned instances | none after the kit update | 2 (HB4xp67 SLVT) | 0 | r26, `make eco-checks` |
| Macros and pins | as frozen | frozen | 9 macros and 676 pins equal | r26, `make eco-checks` |
| SLVT share | at most 28% of instances | 2.37% | 2.38% | r26, SLVT check |
| Starting utilization | 46% | 46.1% on the 237.6 um outline | same outline | r26, floorplan check |
| Liberty models | within 6 ps at SS, 4 ps at TT and FF, every port | largest 2.58, 1.89, 1.23 ps | 3.00, 1.89, 1.22 ps | r26, `make check-models` |

`runs/signoff.csv` holds r26's recorded figures (`runs/25-record-r26.rst`).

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
| `make place`, `cts`, `grt`, `drt`, `reroute`, `swap`, `repair`, `final`, `gds` | The flow up to that stage; `reroute` repairs on the extracted parasitics of the first route and routes the whole block again, `swap` gives short paths SLVT twins without changing a wire, and `repair` is the last repair on the extracted parasitics at SS and FF, which routes again only the nets that it changed (Floorplan and power grid, section Stages) |
| `make views` | Abstract LEF, netlists with and without physical cells, SDC per mode, SPEF per corner, GDS and a Liberty view for each corner, one corner a session |
| `make checks` | The project's own checks on the final database: four-state reset run, SLVT share, scan shift through all 16 chains, clock skew and insertion, floorplan and starting utilization on the L |
| `make rc-calibration` | Estimate before detailed routing against extraction after it, fitted per layer and via (`scripts/rc_compare.py`) |
| `make congestion-map`, `make layout-picture-final` | `doc/congestion.png` and `doc/layout.png` from the final database |
| `make kit-update` | Reads the installed kit and writes the kit update into `build/campion_mwpm_eco/kit`: banned cells, replacements, extraction rules and layer RC with M2 to M4 capacitance raised by 10% |
| `make eco-all` | The kit-update ECO on the frozen database (`make eco-kit`), its GDS, its timing before and after under the update (`kit-timing`), one net compared under both rules (`kit-net-cap`), and its hand-off views (`eco-views`) |
| `make eco-checks` | Banned instances, macros and pin table against the frozen database, each with its failing case, and the SLVT, scan and clock checks on the ECO database |
| `make check-abstract`, `check-abstract-square` | The abstract check on both designs' LEF views (obstructions over the L on every used layer, no shape in the notch), and its failing case on the square abstract written from the same database |
| `make check-models`, `check-models-bad` | Each Liberty model in a one-instance wrapper against flat timing of its database and SPEF, three corners and both designs, and its failing case on a model with one arc moved by 50 ps |
| `make clock-driver-report` | `clk`-launched output arrivals from the slow and fast models against flat timing, with a BUFx2, BUFx4 and BUFx12 on `clk` (a report, not a check) |
| `make sram-power-table`, `worst-paths` | `doc/sram_power.rst` and `build/reports/worst_paths.rst` from the sign-off runs' own reports |
| `make power-half-window` | The power check again on the first half of the decoding window, with its standard-cell power against the whole window's (`build/reports/power_window.txt`; fails when either run or figure is missing) |
| `make repeat-cts` | The clock-tree repair stage run twice more from the build's tree, each in processes of its own, and compared byte for byte with the build's |
| `make signoff` | The whole flow, then the frozen design's sign-off run and checks beside the ECO, then the ECO's sign-off run and checks, then the model checks, the clock driver report, the SRAM power and worst-path tables and the half-window power run (hours, outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars against it (the two are refused together) |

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
