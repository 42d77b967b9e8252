# Lombok-STE

Lombok-STE is the speckle-tracking displacement estimator of an ultrasound
elastography SoC. It compares RF lines from the beamformer, kernel by kernel,
with a stored reference frame and reports for every 32-sample kernel an axial
displacement in 1/64 sample and a peak normalized correlation. Four tracking
engines (`ste_engine`, hardened once and placed four times) form the lag sums,
and a shared unit in the top (`lombok_ste`) merges their streams beat by beat,
normalizes them, refines the peak and keeps the previous estimate of every
kernel in a prior table. The block is built in IHP SG13G2 for 115 MHz on the
memory release without the 512x64 SRAM, with 17 SRAM macros: four
RM_IHPSG13_1P_512x32 in each engine and one RM_IHPSG13_1P_256x32 at the top.

![top after routing](runs/lombok_ste_route.png)

The routed top (top route 4): the four engines in two rows with their pins
toward the spine, which holds the link ingress at the west edge, the column
merges under each column's pins, the normalizer, the prior table in the
middle, the peak and fit unit and the result egress at the east edge. Cells
are coloured by unit; `runs/ste_engine_route.png` is the engine.

The design is **not signed off**. Release 1.0 (tag `v1.0`, commit a301964)
was built and judged from a clean checkout by `make signoff`
(`runs/make_signoff_2.rst`). The engine (`ste_engine`) gives `SIGNOFF PASS`
there. The top (`lombok_ste`) meets setup, hold in mode func, capacitance,
DRC and LVS, and fails on the shift-mode output hold of `bf_ready`, which
follows from a gap in the locked limits, and on 11 slew pins. These and the
other open items are listed in `signoff/pending` and below. Figures come
from the runs named in the table. `runs/runs.rst` gives each run's commit,
and the figures in this file are those of commit a301964.

## Targets and results

Each figure names the run that gave it; `runs/runs.rst` gives the run's
commit and `runs/` its record. The engine's sign-off figures are in
`runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| estimate cadence | `estimate_interval * lanes` at most 192 | 64 x 3 = 192 | bench `workload`, both sign-off runs |
| engine size | 41,000 cells planned, at most 1.5 times in synthesis | 42,805 (40,475 logic) | engine sign-off (engine route 2) |
| top size | 34,000 cells planned | 35,979 (34,037 logic) | top sign-off (top route 4) |
| engine outline | 1.4 to 1, at most 1.7 mm2, 52% starting utilization | 1,535.04 x 1,096.20 um (1.400), 1.683 mm2, 51.96% | engine sign-off, `check-targets` |
| top channels | at most 40 um | 39.84 um | top floorplan, `check-targets` |
| top setup at placement | within 5% of 8.695 ns (-0.43 ns) | +1.45 ns | top place 4 |
| engine setup, hold | slow 5% OCV 0.26 ns; hold slow and fast | +0.239 ns, +0.042 ns (fast) | engine sign-off |
| top setup | as above | +0.348 ns | make signoff 2 (top route 4) |
| top hold | as above | func +0.251 ns (slow), +0.087 ns (fast); shift output hold on `bf_ready` -1.763 ns | make signoff 2 (top route 4) |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | engine clean; top 11 slew misses (worst 2.815 ns, 10 on `test_mode`), capacitance and fanout clean | make signoff 2 |
| clock slew and port skew | 150 ps at typical; port registers within 2% or 300 ps | engine pass (port skew 0.117 ns); top pass (clock slew 140.5 ps, port skew 0.238 ns) | make signoff 2 |
| link inside the block | 3.05 ns from the `clk` pin | worst 1.586 ns of 2.785 ns (3.05 ns less the uncertainty); 48 port flip-flops at 0.452 to 0.469 ns of insertion | `check-targets` in make signoff 2 |
| static IR drop | 1.5% each level, 3% in sum | engine 0.23%; top 0.16%; sum 0.39% | make signoff 2, `check-targets` |
| power, workload | none set | engine 39.1 mW; top 188.2 mW with the four engines at their own runs' figure (clock tree 15.4 mW) | make signoff 2 (typical, estimates for the SRAMs) |
| DRC, LVS | kit decks, no waiver | clean at both levels | make signoff 2 |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | top sign-off |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20; engine 30 of 30 and 18 of 20 | make signoff 2, `runs/mutants.rst` |
| scan shift | every chain | engine 4 chains, top 20 chains with the engines inside, pass | make signoff 2 |
| flat timing | setup and hold across the hierarchy | func slow setup +0.345 ns, func fast hold +0.016 ns, every load annotated; shift hold on `bf_ready` -1.573 ns | `flat-timing` at commit 629c39e on top route 4 (make signoff 2 read the flow's netlists, which lack the antenna diodes, and failed on 62 partly annotated drivers) |
| four-state simulation | no unknown control output after reset | pass | `fourstate` (CI) |


## Status

Closed:

- The sum path rework (beat-by-beat merge, per-engine context in the
  normalizer and peak unit) with its review rows T1 to T5, bench runs and
  probe; the top places at +1.45 ns against the -0.43 ns target, and its
  global route has no overflow (top place 4).
- The engine, signed off: `SIGNOFF PASS` from `signoff run` in full, every
  mode and corner, DRC and LVS clean, built from a clean checkout in
  `make signoff` (make signoff 2, figures in `runs/signoff.csv`).
- The top's setup (+0.348 ns), hold in mode func, capacitance, fanout, clocks,
  DRC and LVS in the kit's decks, gate-level simulation, equivalence,
  crossings, structure, routing, antennas, grid, IR drop, power and the RTL
  comparison (make signoff 2, top route 4). The setup and electrical misses of
  earlier routes came from wire estimates that the routed extraction showed
  to be low on Metal5, which the top's flow now fits (`runs/top_route_4.rst`).
- The project's own checks, each with its failing case: scan shift through
  all 20 chains with the engines inside, the four-state simulation, the
  targets the command does not measure, the sum path probe and the floorplan
  check pass; flat timing annotates every load and passes in mode func; the
  engine's hand-off views pass their read-back check.
- `make signoff` from a clean checkout of one commit, to its end (make
  signoff 2, 3 h 3 min), and release 1.0 tagged on that commit.
- RTL freeze, coverage in CI, the macro table and the integration notes.

Open (each in `signoff/pending` with its figure and cause):

- The shift-mode output hold on `bf_ready` (-1.763 ns, top route 4): the
  link's port flip-flops take the early branch that the func budget counts
  from the pin, and the locked limits give no pin budget for shift mode, so
  the project's shift budget counts from the mean arrival. This is a gap in
  the locked limits, listed as pending. Flat timing fails in shift mode on the
  same path (-1.573 ns).
- 11 slew misses at the top in release 1.0 (worst 2.815 ns): ten on the
  `test_mode` net, which port buffering passes by because case analysis holds
  it, and one register-port repeater input at 2.524 ns.
- The top's hand-off views of release 1.0 stop at the slow corner: the tree
  builder cloned two of the link's clock gates under names that the view
  writer's SPEF reader takes for hierarchical paths.
- In make signoff 2, flat timing read the flow's final netlists, which lack
  the antenna diodes that the SPEFs route through (fixed at commit 629c39e,
  and run on the same layout with the figures above).
- The flow after release 1.0 (top route 5, `runs/top_route_5.rst`) buffers
  `test_mode` and renames the cloned gates: the top's views are then built and
  read back, and slew falls to 2 pins (2.797 ns), but setup misses by
  0.076 ns on one normalizer path. The routed-parasitics repair judges on the
  nominal extraction, while sign-off's slow corner takes max RC. Its DRC
  and a `make signoff` run of that flow have not ended.

## RTL freeze

The RTL is frozen at commit 053bd8c. The first full pass of both levels asked
for one RTL change after the sum path rework (the merge's fairness assertion
is judged only out of reset, because gate-level runs start from random
flip-flops). A later RTL change needs a reason from a report, a review or a
failing test, written in its commit. Coverage is part of CI.

## Sign-off and the project's own checks

The machine's `signoff` command is the project's sign-off, configured in
`signoff/` for the partition and the top, with the specification's limits in
`signoff/*.limits.toml`. Only `SIGNOFF PASS` counts as signed off. Items that
still fail are listed in `signoff/pending` with their figure and cause.

The project's own scripts cover what the command does not check. Each is seen
to fail on a bad input kept under `tests/cases/`.

| check | script | make targets |
|---|---|---|
| scan shift through every chain, engines inside the top | `scripts/scan_shift.py` | `scan-shift-engine`, `scan-shift-top`, `scan-shift-failure` |
| four-state simulation after reset (Icarus) | `scripts/fourstate.sh` | `fourstate`, `fourstate-failure` |
| flat timing across the hierarchy, both modes, slow and fast | `scripts/flat_timing.tcl` | `flat-timing`, `flat-timing-failure` |
| engine starting utilization, channel widths, the link's port flip-flops against 3.05 ns inside, IR drop of both levels against 3% | `scripts/check_targets.py` | `check-targets`, `check-targets-failure` |
| the review's sum path cases reached by the bench | `scripts/probe_sum_path.sh` | `probe-sum-path`, `probe-sum-path-failure` |
| floorplan and scan targets after placement | `scripts/check_floorplan.py` | `check-floorplan`, `check-floorplan-failure` |
| hand-off views read back by their consumers | `scripts/check_views.py` | `views`, `check-views`, `check-views-failure` |

`make signoff` (`scripts/signoff_all.sh`) rebuilds both levels from a clean
checkout to GDS, runs `signoff run` in full at each level and every own
check, and prints a summary in `build/signoff_all/summary.txt`. The engine's
sign-off and own checks run beside the top's flow. `STE_RECORD=lombok_ste`
signs off the named levels with `--record`, for a commit whose flow moves
their figures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the cadence model |
| `tests/cases/` | generated stimulus and expected results, and the bad inputs of the own checks |
| `tests/probes/`, `tests/fourstate/`, `tests/models/` | the sum path probe, the four-state bench, the clock gate's model |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and hooks for each level |
| `scripts/` | platform copy, floorplan generator, stage runner, own checks and reports |
| `signoff/` | sign-off configurations, limits and pending items |
| `doc/` | specification, interface, design review, integration notes and macro table |
| `runs/` | the table of runs, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and OpenSTA, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and Python 3 with PyYAML, with the IHP
SG13G2 kit under `$PDK_ROOT`.

`build/` holds everything that is built. Make it a link to a large disk before
the first run if the checkout is small.

## Test

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at the top and
`--only lock,design,bench` at the engine, the four-state simulation and its
failing case, the engine's flow through global placement with its flow checks,
`signoff run --early` on the placed engine and on the top's synthesized
netlist, and the floorplan check with its failing case.

## Build

    make engine-abstract         # engine to GDS and its abstract and timing views
    make top-final               # top to GDS on the engine's views
    make signoff                 # both levels from scratch, sign-off and own checks
    make views check-views       # hand-off views and their read-back check

Each stage saves its database under `build/flow/` and is run again only when
the content of its inputs changes. `make help` lists the flow targets.
