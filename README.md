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

The routed and filled frozen design of run r17: weight banks in mirrored
pairs on the north and east outer edges, the queue in the west leg, the M8
and M9 straps, and the notch (shaded) left to the greedy decoder.
`doc/layout.png` (`make layout-picture-final`) and `doc/congestion.png`
(routed track usage per gcell, `make congestion-map`) are generated from the
final database of r17.

## Status

**Not signed off, and release 1.0 is not given.** The frozen RTL (commit
b531e59) and the flow of commit cfccf92 were run once from a fresh clone
with an empty build folder as the release run r17 (`runs/15-release-r17.rst`).
`make signoff SIGNOFF_ARGS="--release --record"` cannot sign off, because
the sign-off command refuses the release bars and `--record` together
(`SIGNOFF ERROR: CI and releases compare figures with the record`), so both
sign-off runs of r17 stopped at once. The release bars were then applied by
hand to r17's databases with `signoff run ... --release`, outside
`make`. Their verdicts:

- Frozen design: `SIGNOFF FAIL campion_mwpm (not signed off): 25 passed;
  failed: clocks, electrical, record`. Slack, DRC, LVS, routing, IR, power
  and goals pass.
- ECO design: `SIGNOFF FAIL campion_mwpm_eco (not signed off): 23 passed;
  failed: routing, lvs, parasitics, slack, clocks, record`. The frozen
  check, electrical, DRC, IR, power and goals pass.

Closed since r14, each shown by run r16 (commit e98874e) or r17:

- The outline is the 237.6 um square, the 4.32 um step nearest 46% for the
  frozen netlist (46.1%), and the floorplan check fails on the old 233.28 um
  outline (`runs/13-outline-calibration-r15-r16.rst`).
- The estimate that repair sees before detailed routing is calibrated per
  layer against extraction. r16's first route read +19.7 ps against -1.3 ps
  estimated (r15: -3.7 against -32.4). The remaining gap is wire length on
  single nets, which no layer factor removes.
- r14's three slew pins are gone (r16: no pin over the limit at any corner).
- Hold at FF and port skew are positive and within limits in r16 (+0.6 ps,
  port skew 28.7 ps against 50).
- Latency is measured at its worst: 50 cycles for eight problems that need
  three predecoder rounds (limit 50).
- Mutants: the default draw catches 29 of 30 and 19 of 20, the `--seed 2`
  draw 28 of 30 and 20 of 20; the four survivors are answered in
  `doc/verification.rst`.
- Placement repeats to the byte at the same thread count up to the
  clock-tree repair stage. That stage gave two delay buffers other sites in
  r16 and r17 with identical logs, and the cause is not found.
- The kit update runs by script (`make kit-update`), and its ECO on the
  frozen database keeps macros and all 676 pins exactly as frozen, with no
  banned instance left (`runs/14-kit-eco.rst`).
- CI passes on a fresh clone with an empty HOME in 11 minutes (664 s at
  commit cfccf92).

Open, each in `signoff/pending` with its figure and cause:

- Electrical (frozen, r17): the AXI write-data inputs `s_axi_wdata[21]` and
  `[22]` reach 0.358 ns of slew at SS (limit 0.32 ns), because their input
  buffers are placed 167 um of wire from the pins. In r16 they did not show.
- Clock-pin slew (both designs, r17): 64.4 ps at TT on
  `u_gather.served_step_1[39]` (limit 60 ps). The post-route swap of port
  leaves, added after r16, slows clock buffers without checking clock-pin
  slew or tree balance.
- Tree balance (project clock check, both designs, r17): `axi_clk` 35.0 ps
  from `clk` at SS (limit 30 ps), from the same swap.
- ECO: the incremental route left 11 of the 20 nets that it had to route
  open (LVS and parasitics fail), and the ECO's slew buffers on the two AXI
  inputs took hold at FF to -6.5 ps (`s_axi_wdata[21]` to
  `access_wdata[21]`).
- `make signoff SIGNOFF_ARGS="--release --record"` cannot pass, since the
  release bars and `--record` are refused together. A release run must use
  `SIGNOFF_ARGS=--release` alone.

Release 1.0 therefore stands open at commit cfccf92 with these items. The
frozen design of r16 (commit e98874e) came nearest to sign-off: it failed
only clock-pin slew, by 0.07 ps, apart from two pending rows that had
nothing left to fail.


## Targets

Figures of the frozen design are from run r17 unless the source says
otherwise, and those of the ECO design from the same run's ECO under the
updated extraction rules. r17 is `make signoff SIGNOFF_ARGS="--release
--record"` in a fresh clone of commit cfccf92 with an empty build folder
(`runs/15-release.rst`). Figures that rest on the SRAM macros'
typical-only Liberty are estimates.

| Target | Limit | Frozen design | ECO design | Source |
| --- | --- | --- | --- | --- |
| Core clock | 1.0 GHz at SS with 5% OCV | setup SS +11.0 ps, TT +144.4 ps, FF +200.0 ps | setup SS +4.9 ps, TT +138.1 ps, FF +195.2 ps | r17 sign-off runs |
| Hold | every corner | func SS +16.9 ps, TT +14.7 ps, FF +6.7 ps | func SS +6.2 ps, TT -1.7 ps, FF -6.5 ps | r17 sign-off runs |
| Scan shift | 100 MHz | setup +3.56 ns at SS, hold +6.7 ps at FF; all 16 chains shift through the final netlist | setup +3.55 ns at SS, hold -6.5 ps at FF; all 16 chains shift | r17 sign-off runs, scan shift simulation |
| Port skew | 50 ps (sign-off), 30 ps (project clock check) | 25.1 ps | 25.6 ps | r17 sign-off runs, clock check |
| Clock-pin slew | 60 ps at TT | 64.4 ps | 64.9 ps | r17 sign-off runs |
| AXI clock | 500 MHz, divide-by-two of `clk` | mean insertion 493.8 ps against 458.6 ps for `clk` at SS | 497.2 ps against 463.4 ps | r17 sign-off runs |
| Outline | 237.6 um square (56,450 to 56,460 um2) | 56,454 um2 | 56,454 um2 | r17 sign-off runs (`goals`) |
| Static IR drop | 3% | 1.24% (7.79 mV) | 1.24% (7.84 mV) | r17 sign-off runs |
| Power | from the workload | 81.53 mW at SS, 73.39 mW in the macros | 81.59 mW, 73.39 mW | r17 sign-off runs |
| Latency | 50 cycles without bank conflicts | 50 cycles | 50 cycles | r17 sign-off runs (`bench`, `goals`) |
| Sustained rate | one ten-node problem every 12 cycles | one every 9.03 cycles | one every 9.03 cycles | r17 sign-off runs |
| DRC, LVS, routing | none | 0 judged DRC markers, 0 router markers | 0, 0 | r17 sign-off runs |
| Cells | at most 1.5 x 100,000 planned | 88,862 synthesized, 103,004 placed | 103,015 placed | r17 sign-off runs |
| Coverage | 90% of lines and branches | 99.3% lines, 97.8% branches | same bench | r17 sign-off runs, CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | same bench | r17 sign-off runs, CI |
| Banned instances | none after the kit update | 2 (HB4xp67 SLVT) | 0 | r17, `make eco-checks` |
| Macros and pins | as frozen | frozen | 9 macros and 676 pins equal | r17, `make eco-checks` |
| SLVT share | at most 28% of instances | 2.69% | 2.75% | r17, SLVT check |
| Starting utilization | 46% | 46.1% on the 237.6 um outline | same outline | r17, floorplan check |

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
| `make signoff` | The whole flow, then the frozen design's sign-off run and checks beside the ECO, then the ECO's sign-off run and checks (hours, outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars |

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
