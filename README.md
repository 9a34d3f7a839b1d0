# Campion-MWPM

Campion-MWPM is one slice of a surface-code decoder chip. It takes decoding
problems of up to 16 defects from the syndrome aggregator, removes easy pairs
with a predecoder, and finds the minimum-weight perfect matching of what is
left (at most ten nodes) by trying all 945 matchings, 105 in each cycle.
Problems that keep more than ten nodes leave unchanged on the overflow port
for the greedy decoder. Weights come from eight 256x64 SRAM banks, problems
wait in one 64x256 SRAM queue, and configuration uses AXI4-Lite. The block is
closed flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) on an L-shaped outline.

![Routed block](doc/layout.png)

The routed and filled block of run r14: weight banks in mirrored pairs on
the north and east outer edges, the queue in the west leg, the M8 and M9
straps, and the notch (shaded) left to the greedy decoder. Both pictures are
generated from the final database of r14, `doc/layout.png` by `make
layout-picture-final` and `doc/congestion.png` (routed track usage per
gcell) by `make congestion-map`.

**Status.** The design is not signed off. The RTL is frozen at commit
b531e59. Run r14 is `make signoff` from a fresh clone of commit d673f31
with an empty build folder, run through once without a stop; before its
sign-off run the clone moved to commit c87283c, which changes only
documents, records and the pending list. It synthesized, placed, built the
clock trees, routed the block to zero markers, repaired it in the ECO stage
and routed it again to zero markers, gave SLVT twins to the paths and slews
that the second route left short, streamed the GDS, wrote the hand-off
views, ran `signoff run` in full in both modes at SS, TT and FF on
extracted parasitics, and ran the project's checks. The verdict is
`SIGNOFF OPEN`: 26 checks pass and one stays open, electrical, in
`signoff/pending` with its figure (`runs/12-eco-route-r12-r13.rst`, which
also records runs r12 and r13).

Closed in r12 to r14:

- Routing in the sign-off check: 0 opens, shorts and rule violations (r11:
  43,412 markers, from the patches that extraction dropped). The ECO stage
  routes the whole block again after its repair and keeps the patches.
- DRC: no judged marker on the sampled windows (r11: 36,002, mostly M2
  enclosure at stacked via pads without patches).
- LVS: no short, no open, no database shape missing from the GDS (r11: six
  M2 stubs).
- Slack: setup +12.3 ps at SS, hold +6.5 ps at FF, in func and in shift
  (r11: -38.3 ps and -6.1 ps). Hold at FF in `shift` passes with the flow's
  SDC leaving `scan_en` free, and the scan shift passes, so review finding
  R5 is closed.
- Clocks: port skew 24.2 ps at SS (limit 50) with the scan ports balanced
  too (r13: 48.9 ps on the first flop of a scan chain), clock slew 41.4 ps
  at TT (limit 60); the project's clock check, which now counts the scan
  ports, passes on the final database with its SPEF.
- Static IR drop: 1.43% on VDD and 0.94% on VSS (limit 3%).
- Goals, power, register names and the scan shift through all 16 chains of
  the final netlist.
- Review finding R10: on r14's routed block no gcell in the four bank
  channels reaches 100% of its tracks (worst 97.3% at the opening of the
  channel between banks 6 and 7, 91.4% between banks 4 and 5); the largest
  region of high usage is the crossbar west of banks 4 to 7, and 486 gcells
  outside the macros are at 100% (`doc/congestion.png`).

Open:

- Electrical: 3 pins over the slew limit at SS (worst 0.404 ns, limit
  0.32 ns), none at TT or FF. One is a register output, which the
  post-route swap leaves at its Vt.

## Targets

Each figure names its run in `runs/index.rst`. All runs build commit b531e59
(the frozen RTL). Run r14 used the flow of commit d673f31, and its sign-off
run and the project's checks read its final database. Runs r12 and r13
used the flows of commits 4c6c9a0 and 0222bd3, r11 that of commit d8e6a8b,
r4 and r4c that of commit 8cb59f8. The bench, coverage and mutant figures
were repeated by the sign-off run of r14 and by CI (`.ci/run` with an empty
HOME on a fresh clone), which passed on commits 2f5c4f9 and ee9742b; later
commits change only documents and records.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz at SS with 5% OCV | +12.3 ps at SS on extracted wires, +148.3 ps at TT, +204.7 ps at FF; -52.7 ps after the ECO stage's second route, before the post-route swap; -1.1 ps at global route after repair; -11.8 ps after the clock trees; +0.5 ps at placement (ideal clocks) | r14 sign-off run, r14 |
| AXI clock | 500 MHz, divide-by-two of `clk` | timed with the core clock; `axi_clk` mean insertion 3.6 ps from the core tree's at SS on the final database (491.5 ps against 495.1 ps), 10.3 ps at FF | r14, clock check |
| Scan shift | 100 MHz | all 16 chains (10,466 flops) shift through the final netlist; shift setup +3.6 ns at SS; shift hold +6.5 ps at FF | r14 sign-off run, scan shift simulation |
| Port budgets | 450 ps `prob_*`, 350 ps `ovf_*`, 500 ps `corr_*`, 1.1 ns `s_axi_*` | port registers, scan ports included: 0 of 822 outside 30 ps of the mean on the final database (worst +24.2 ps); sign-off port skew 24.2 ps at SS (limit 50) | r14, sign-off run |
| Hold | SS and FF | +20.3 ps at SS, +6.5 ps at FF on extracted wires | r14 sign-off run |
| SLVT share | at most 28% of instances | 2.10% | r14, SLVT check |
| Starting utilization | 46% | 47.9% for the frozen RTL on the outline derived from the first synthesis; 51.2% placed | r4, r6 |
| Static IR drop | 3% on VDD and VSS | 1.43% on VDD (8.98 mV at bank 3), 0.94% on VSS, with ideal supplies at the M9 pins | r14 sign-off run |
| Power | from the workload | 81.37 mW at SS on the workload run, 73.39 mW of it in the macros (glitches left out, macro power as far as Liberty and the limits state it) | r14 sign-off run |
| Latency | 50 cycles without bank conflicts | 44 cycles in the bench; 50 computed for a problem after three predecoder rounds | r14 sign-off run (`goals`) |
| Sustained rate | one ten-node problem every 12 cycles | one every 9.03 cycles | r14 sign-off run (`goals`) |
| Cells | 88,000 planned after the first synthesis (ceiling 100,000) | 88,862 synthesized | r14 sign-off run |
| Coverage | 90% of lines and branches | passes (`coverage`) | r14 sign-off run, CI |
| Mutants | 26 of 30, 14 of 20 in control | passes (`mutants`) | r14 sign-off run, CI |

Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## Tools

The build uses the tools installed on the machine and reads the ASAP7 platform
where it lies (`$FLOW_HOME/platforms/asap7`). Nothing from the kit is copied
into the repository.

- GNU make, Python 3, gzip and sha256sum
- Yosys with the built-in `read_slang` front end
- OpenROAD and OpenSTA (`openroad`, `sta`)
- Verilator, for the testbench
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
| `make place`, `cts`, `grt`, `drt`, `eco`, `swap`, `final`, `gds` | The flow up to that stage |
| `make views` | Abstract LEF, netlist, SDC, SPEF, GDS and a Liberty view for each corner, one corner a session |
| `make checks` | The project's own checks on the final database: four-state reset run, SLVT share, scan shift through all 16 chains, clock skew and insertion, utilization on the L |
| `make congestion-map`, `make layout-picture-final` | `doc/congestion.png` and `doc/layout.png` from the final database |
| `make signoff` | The whole flow, a full sign-off run and the project's own checks (hours, outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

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
