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

The routed and filled frozen design of run r20 (release 1.0), whose final
database runs r21 to r24 rebuilt byte for byte: weight
banks in mirrored pairs on the north and east outer edges, the queue in the
west leg, the M8 and M9 straps, and the notch (shaded) left to the greedy
decoder. `doc/layout.png` (`make layout-picture-final`) and
`doc/congestion.png` (routed track usage per gcell, `make congestion-map`:
89 gcells outside the macros at 100%, none over) are generated from the
final database of r20.

## Status

**Release 1.0.2 is commit 116bf1c.** Run r24 is `make signoff
SIGNOFF_ARGS=--release SIGNOFF_RUN=r24` in a fresh clone of that commit
with an empty build folder and the locked limits beside the clone,
3 h 02 min (`runs/21-release-r24.rst`). Under the release bars, which
compare the figures with the record in `runs/signoff.csv`, both designs
give SIGNOFF PASS. Release 1.0.2 changes only the Liberty models and the
files beside them: r24's final databases and GDS of both designs have the
hashes of release 1.0.1's (run r22) and of record run r23 (`make signoff
SIGNOFF_ARGS=--record` from a fresh clone of commit d831983 on a newly
set-up machine, 3 h 03 min, `runs/20-record-r23.rst`, which left
`runs/signoff.csv` unchanged). The figures below are r24's, which equal
r22's, r21's and r20's.

| Version | Commit | Run | What changed |
| --- | --- | --- | --- |
| 1.0 | 512d5c9 | r20 | First release: both designs sign off under the release bars |
| 1.0.1 | 0bd6de2 | r22 | One commit builds one database: mirroring in a process of its own, GDS without dates and with the L on BOUNDARY; the abstract is the L; timing models carry the block's OCV and are checked against flat timing; SRAM power table by part |
| 1.0.2 | 116bf1c | r24 | Liberty models: the SDC's output load no longer counted twice in the clock-to-output tables, and every arc timed at the slews that the specification's driver gives at each pin; the model check passes on every port but `scan_in[15]` and `scan_out[15]`. The databases and GDS are 1.0.1's |

Release 1.0 stays buildable from commit 512d5c9. Its clock-tree repair
stage can take either branch of the mirroring tie described below, so two
builds of that commit can differ.

In r24:

- Frozen design: `SIGNOFF PASS campion_mwpm: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults`, with the lock and the record
  compared.
- ECO design: `SIGNOFF PASS campion_mwpm_eco: 30 passed; not applicable:
  antenna, rebuilt, levels, faults`.
- Every project check passes on both designs except the model check
  (Open, below), which fails on `scan_in[15]` and `scan_out[15]` alone, so
  `make signoff` ended with an error from that check alone.
- Release 1.0.2's `signoff/pending` was empty, since `signoff` refuses a
  row `campion_mwpm:model_check` (`SIGNOFF ERROR: ... must name one check
  of this configuration`). The model check is the project's own, and a row
  whose name is not a configuration's is the project's own too: the
  current commit lists the check's four open items (two ports, two
  designs) under `model-check:campion_mwpm*:...`. A `signoff run
  signoff/campion_mwpm.toml --release` on r24's build with two such rows
  gave SIGNOFF PASS (29 passed), so the release bars accept them.

After the release, the current commit adds a clock driver report and a
flow option for a buffer beside the `clk` pin (`CLK_INPUT_BUFFER` in
`flow/route.mk`), off by default. Off, the clock-tree stage rebuilt r24's
`7_1_tree.odb` byte for byte from r24's placement, so the flow builds
release 1.0.2's databases and every figure below stands. Run r25, a
`make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 06ac6b1,
where the buffer was on, is recorded in `runs/22-clock-input-buffer-r25.rst`:
the model check passed on every port, but the frozen design missed
sign-off (Open, below).

Not applicable, with sign-off's reasons: `antenna`, since the kit has no
antenna rules; `rebuilt` and `faults`, since none is listed; `levels`,
since no macro is a hardened block; and `frozen` in the frozen design's
own configuration, which freezes nothing.

Closed:

- Reproducibility. `optimize_mirroring` breaks ties between nets of equal
  half-perimeter in the order of a hash table keyed by the nets' addresses,
  and in the process that had placed and repaired the design those
  addresses followed the repair threads. Runs r18 and r19 mirrored two
  abutting clock delay buffers of one input in opposite ways. Mirroring now
  runs in a process that has only read the database, after detailed
  placement and after clock-tree repair (`flow/mirror.tcl`). `make
  repeat-cts` on r21's tree ran the clock-tree repair stage twice more,
  each in processes of its own, and both wrote r21's `7_cts.odb` byte for
  byte. r21's placed, clock-tree, global-route and first routed databases
  are byte-identical to r18's, and its final frozen figures are r20's. The
  GDS is now written with zero library dates, since KLayout otherwise
  writes the time of the stream into its header. `scripts/compare_builds.sh`
  finds the final databases and GDS of both designs byte-identical between
  r21 and r22, and fails on r18 against r19. Record run r23, on a newly
  set-up machine, wrote r22's four files byte for byte again.
- The LEF abstract is the L. Its obstructions cover the die less the notch
  on M1 to M9, the pad layer and the six Vt layers, and no obstruction or
  pin lies in the notch. `make check-abstract` passes on both designs'
  abstracts in `make signoff`, and fails on the square abstract that
  release 1.0's flow writes from the same database (`make
  check-abstract-square`) and on ten hand-written cases in CI. The GDS
  carries the L on the kit's BOUNDARY layer.
- The SRAM power table (`doc/sram_power.rst`) is generated from the power
  check's report, with each macro's clock, enable, address and data, and
  leakage parts and its reads and writes per cycle. A bank and the queue
  read alike because the two kit views carry the same power values and the
  clock part dominates; the power check counts no internal power on the
  address and data buses. The chip budgets the specification's 48 mW for
  the nine macros (Integration notes, section SRAM power).
- The port register, clock, electrical and hold items closed in release
  1.0 stay closed (r24's figures equal r20's).
- CI passes on a fresh clone with an empty HOME: 725 s at commit 0bd6de2,
  921 s for the landing of commit 8b0b4df, and about 870 s for commit
  06ac6b1 on the build machine.

Open:

- The Liberty model check (`make check-models`) fails on two ports,
  `scan_in[15]` and `scan_out[15]`, at all three corners on both designs,
  and passes on every other port. Four changes brought it there: the
  models are written without clock uncertainty; they carry the block's OCV
  port by port, since `write_timing_model` leaves the derates out of every
  arc; each clock-to-output table is moved down by the SDC's 5 fF output
  load, which the model writer had left in each output net's reduced
  parasitics so that the chip counted it twice (`flow/model_anchor.py`);
  and every input and clock pin is given the slew that the
  specification's BUFx2 driver produces there in flat timing, since the
  models' setup and hold constraints are scalars and had been timed at an
  ideal edge (`*.slews` beside each model). Run on copies of r23's final
  databases (which are r22's and r24's), the check finds at most 3.3 ps of difference on any other
  port at SS (tolerance 6 ps).
  The two ports belong to the `axi_clk` scan chain but are budgeted on
  `clk`, so the difference that the `clk` pin's lumped capacitance makes
  does not cancel on them: the model gives 5.9 to 9.5 ps more or less
  slack than flat timing. A Liberty pin carries only a lumped
  capacitance, so the driver's delay into the routed port net behind it
  cannot be modelled; the integration notes (section Timing models) give
  the split and tell the chip to time these two ports from the netlist and
  SPEF views. The failing case (one arc moved by 50 ps) fails as it must.
  The four findings (two ports, two designs) stand in `signoff/pending`
  with their figures from r24, and the buffer beside the `clk` pin
  removes them (below).
- The Liberty models' clock arcs follow one slew at the `clk` pin, the
  one that the specification's BUFx2 gives there, and the pin carries the
  19.95 fF of routed port net behind it as a lumped capacitance. `make
  clock-driver-report` times four `clk`-launched outputs from the model
  and from flat timing of the database with a BUFx2, BUFx4 and BUFx12 on
  `clk`, nominal. On release 1.0.2's databases (r24) the model's
  clock-to-output is 7.0 to 8.2 ps later than flat timing with the BUFx2,
  and up to 24.3 ps later at SS (BUFx12) and 9.9 ps at FF (BUFx4). A chip that
  drives `clk` with its own clock buffer therefore reads block outputs up to
  that much late (optimistic hold at the chip) and block inputs captured
  as late (optimistic setup). The integration notes (section Timing
  models) tell the chip to keep that margin or to time the ports from the
  netlist and SPEF views.
- The buffer beside the `clk` pin removes both model faults above. In r25
  the pin took 1.49 fF, the model check passed on every port of both
  designs at SS, TT and FF (largest difference 2.98 ps), and the
  model's clock-to-output lay within 0.1 to 1.5 ps of flat timing for all
  three drivers at SS and FF. But the reroute stage, which routes the
  whole block again, left the frozen design's sign-off with two misses:
  hold at FF -0.295 ps on one endpoint (`scan_in[9]` to a scan input of
  `u_gather.u_crossbar.stage_offset[2][0]`) and one pin at 0.3276 ns of
  slew against 0.32 ns at SS (`_124931_/A`, at the end of a 158 um net
  from an OA21x2 SLVT, the largest OA21). Neither can be mended by the
  post-route Vt swaps, which change no wire. The ECO design, built from
  that database, inherited both and mended them in its own repair with
  incremental routing (9 buffers, 20 nets routed again), and gave SIGNOFF
  PASS. The option stays off until the frozen flow has such a last repair
  stage on its routed database.
- The sign-off power total adds the specification's macro power to the
  macro views' own, so its 81.5 mW counts the macros twice; the block with
  the specification's macro power takes about 56 mW.

## Targets

Figures are from run r24 (`make signoff SIGNOFF_ARGS=--release`, a fresh
clone of commit 116bf1c), which equal r22's, r21's and r20's, from each design's own sign-off run, the ECO's
under the updated extraction rules, and from the project's checks in the
same run. Figures that rest on the SRAM macros' typical-only Liberty are
estimates.

| Target | Limit | Frozen design | ECO design | Source |
| --- | --- | --- | --- | --- |
| Core clock | 1.0 GHz at SS with 5% OCV | setup SS +13.2 ps, TT +154.3 ps, FF +217.8 ps | setup SS +6.0 ps, TT +149.8 ps, FF +213.6 ps | r24 sign-off runs |
| Hold | every corner | func SS +14.6 ps, TT +12.2 ps, FF +6.7 ps | func SS +14.8 ps, TT +12.6 ps, FF +8.5 ps | r24 sign-off runs |
| Scan shift | 100 MHz | setup +4.45 ns at SS, hold +6.7 ps at FF; all 16 chains shift through the final netlist | setup +4.44 ns at SS, hold +8.5 ps at FF; all 16 chains shift | r24 sign-off runs, scan shift simulation |
| Slew | 0.32 ns | 0 pins over (worst 0.299 ns at SS) | 0 pins over (worst 0.3196 ns at SS) | r24 sign-off runs |
| Port skew | 50 ps (sign-off), 30 ps (project clock check) | 25.9 ps; worst port register -26.8 ps at SS | 26.6 ps; -27.5 ps at SS | r24 sign-off runs, clock check |
| Clock-pin slew | 60 ps at TT | 42.8 ps | 43.0 ps | r24 sign-off runs |
| AXI clock | 500 MHz, divide-by-two of `clk`; trees within 30 ps | mean insertion 486.9 ps against 486.8 ps for `clk` at SS (0.1 ps), 24.5 ps apart at FF | 490.7 against 492.4 ps (-1.7 ps), 23.8 ps at FF | r24 clock checks |
| Outline | 237.6 um square (56,450 to 56,460 um2) | 56,454 um2 | 56,454 um2 | r24 sign-off runs (`goals`) |
| Static IR drop | 3% | 1.25% (7.85 mV) | 1.25% (7.90 mV) | r24 sign-off runs |
| Power | from the workload | 81.51 mW at SS | 81.57 mW | r24 sign-off runs |
| Latency | 50 cycles without bank conflicts | 50 cycles | 50 cycles | r24 sign-off runs (`bench`, `goals`) |
| Sustained rate | one ten-node problem every 12 cycles | one every 9.03 cycles | one every 9.03 cycles | r24 sign-off runs |
| DRC, LVS, routing | none | 0 judged DRC markers, 0 opens, shorts or router violations | 0, 0 | r24 sign-off runs |
| Cells | at most 1.5 x 100,000 planned | 88,862 synthesized, 103,207 placed | 103,207 placed | r24 sign-off runs |
| Coverage | 90% of lines and branches | 99.3% lines, 97.8% branches | same bench | r24 sign-off runs, CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | same bench | r24 sign-off runs, CI |
| Banned instances | none after the kit update | 1 (HB4xp67 SLVT) | 0 | r24, `make eco-checks` |
| Macros and pins | as frozen | frozen | 9 macros and 676 pins equal | r24, `make eco-checks` |
| SLVT share | at most 28% of instances | 2.21% | 2.24% | r24, SLVT check |
| Starting utilization | 46% | 46.1% on the 237.6 um outline | same outline | r24, floorplan check |

`runs/signoff.csv` holds r21's recorded figures (`runs/18-record-r21.rst`),
which record run r23 left unchanged and against which r24's release bars
compared r24's own.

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
| `make check-abstract`, `check-abstract-square` | The abstract check on both designs' LEF views (obstructions over the L on every used layer, no shape in the notch), and its failing case on the square abstract written from the same database |
| `make check-models`, `check-models-bad` | Each Liberty model in a one-instance wrapper against flat timing of its database and SPEF, three corners and both designs, and its failing case on a model with one arc moved by 50 ps |
| `make clock-driver-report` | `clk`-launched output arrivals from the slow and fast models against flat timing, with a BUFx2, BUFx4 and BUFx12 on `clk` (a report, not a check) |
| `make sram-power-table`, `worst-paths` | `doc/sram_power.rst` and `build/reports/worst_paths.rst` from the sign-off runs' own reports |
| `make repeat-cts` | The clock-tree repair stage run twice more from the build's tree, each in processes of its own, and compared byte for byte with the build's |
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
