# Lombok-STE

Lombok-STE is the speckle-tracking displacement estimator of an ultrasound
elastography SoC. It compares RF lines from the beamformer, kernel by kernel,
with a stored reference frame and reports for every 32-sample kernel an axial
displacement in 1/64 sample and a peak normalized correlation. Four tracking
engines (`ste_engine`, hardened once and placed four times) form the lag sums,
each with three lanes for the cross products and one reference-energy unit
that forms every lag's energy from the overlap of neighbouring lags. A shared
unit in the top (`lombok_ste`) merges their streams beat by beat, normalizes
them, refines the peak and keeps the previous estimate of every kernel in a
prior table. The block is built in IHP SG13G2 for 115 MHz on the memory
release without the 512x64 SRAM, with 17 SRAM macros: four
RM_IHPSG13_1P_512x32 in each engine and one RM_IHPSG13_1P_256x32 at the top.

![top after routing](runs/lombok_ste_route.png)

The routed top of release 1.2 (top route 9): the four engines in two rows with
their pins toward the spine, which holds the link ingress at the west edge,
the column merges under each column's pins, the normalizer, the prior table in
the middle, the peak and fit unit and the result egress at the east edge.
Cells are coloured by unit, with the legend below the layout;
`runs/ste_engine_route.png` is the engine.

Release 1.2 (tag `v1.2`, commit fab34e0), the engine's area recovery, is
**signed off at both levels**: `make signoff` on a clean checkout of that
commit, without `STE_RECORD` and with the record of both levels in the
commit, gave `SIGNOFF PASS` at `ste_engine` (30 passed) and `lombok_ste` (31
passed) with every own check passing, and `signoff run --release` passed at
both levels (make signoff 5, `runs/make_signoff_5.rst`). Release 1.1 (tag
`v1.1`, commit e829d75) stays as it was.

## Targets and results

Each figure names the run that gave it; `runs/runs.rst` gives the run's
commit and `runs/` its record. Release 1.1 is make signoff 4 on commit
e829d75 (`runs/make_signoff_4.rst`). Release 1.2 is make signoff 5 on commit
fab34e0 (`runs/make_signoff_5.rst`), whose layouts are engine route r12h and
top route 9 (records `runs/engine_route_3.rst` and `runs/top_route_8.rst`),
rebuilt from the committed files with the same netlists and figures.

| target | specification | release 1.1 | release 1.2 |
|---|---|---|---|
| estimate cadence | `estimate_interval * lanes` at most 192 | 64 x 3 = 192 | 64 x 3 = 192 (bench `workload`, both sign-off runs) |
| engine cell area at synthesis, buffers aside | at most 435,000 um2 for this release | 544,053 um2 | 425,959 um2 (floorplan of r12h; 425,873 by `scripts/unit_cells.py`) |
| engine cells in synthesis | 41,000 planned, at most 1.5 times | 42,805 | 29,631 (27,928 logic) |
| engine outline | 1.4 to 1, at most 1.7 mm2, 52% starting utilization | 1,535.04 x 1,096.20 um, 1.683 mm2 | 1,428.96 x 1,020.60 um (1.400), 1.458 mm2 |
| top die area | at most 8,370,000 um2 | 8,365,010 um2 | 7,456,103 um2 (2,917.92 x 2,555.28 um) |
| top channels | at most 40 um | 39.84 um | 39.84 um |
| engine setup, hold | slow 5% OCV 0.26 ns; hold slow and fast | +0.239 ns, +0.042 ns (fast) | +0.126 ns, +0.060 ns (fast) |
| top setup | as above | +0.295 ns (func slow) | +0.559 ns (func slow); shift +5.745 ns |
| top hold | as above | +0.088 ns (fast, both modes) | +0.086 ns (fast, both modes), +0.244 ns (func slow) |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | clean at both levels | clean at both levels, after the routed repair sized the north outputs' drivers (top route 9) |
| clock slew and port skew | 150 ps at typical; port registers within 2% or 300 ps | engine port skew 0.117 ns; top clock slew 122.2 ps, port skew 0.166 ns | engine port skew 0.125 ns, clock slew 67.8 ps; top clock slew 125.2 ps, port skew 0.326 ns |
| link inside the block | 3.05 ns from the `clk` pin, in both modes | 1.705 ns of 2.785 ns at `bf_ready` | 1.673 ns of 2.785 ns at `bf_ready` (`check-targets`) |
| static IR drop | 1.5% each level, 3% in sum | engine 0.23%, top 0.30%, sum 0.53% | engine 0.31%; top 0.22%, sum 0.53% (`check-targets`) |
| power, workload | none set | engine 39.1 mW; top 188.5 mW with the engines | engine 29.1 mW; top 148.3 mW with the engines at their own runs' figure |
| DRC, LVS, antennas | kit decks, no waiver | clean at both levels | engine clean; top clean (862 KLayout rules), LVS and antennas clean at both levels |
| coverage | 90% of lines and branches | 100%, 100% | 100% lines (1,215), 100% branches (574) at the top |
| mutants | 26 of 30, 14 of 20 in control | top 90%, 100%; engine 100%, 90% | top 26 of 30 and 19 of 20, survivors 3, 18, 24, 25, 105; engine 27 of 30 (one more equivalent) and 19 of 20, survivors 17, 19, 22, 104 (`runs/mutants.rst`) |
| scan shift | every chain | engine 4 chains, top 20 chains, pass | engine 4 chains pass; top 20 chains with the engines inside, pass |
| flat timing | setup and hold across the hierarchy | pass | pass: func slow setup +0.378 ns, func fast hold +0.041 ns, shift slow setup +4.751 ns, shift fast hold +0.041 ns |
| four-state simulation | no unknown control output after reset | pass | pass |

The engine's cell area by unit before and after each change is in
`runs/area_recovery.rst`, and the engine at 4 lanes (464,668 um2, 30,729
cells, synthesis only) in `runs/trial_synthesis.rst`.

## Status

Closed:

- Release 1.2 (tag `v1.2`, commit fab34e0), signed off at both levels by
  make signoff 5 from a clean checkout of the tagged commit, which holds its
  own record, with `signoff run --release` passing at both levels
  (`runs/make_signoff_5.rst`).
- Release 1.1 (tag `v1.1`, commit e829d75), signed off at both levels by
  make signoff 4 with its record landed in 35a4213. From a clean checkout of
  the tag itself the top fails only its record check, because e829d75 still
  holds make signoff 2's top figures (`runs/make_signoff_4.rst`). Release 1.0
  (tag `v1.0`, commit a301964) stays as it was.
- The engine's area recovery: the reference-energy unit (specification,
  section Reference energy, with its cycle schedule at 3, 4 and 6 lanes),
  one product tree a lane, accumulators whose adds run in halves, and review
  rows U1 to U3. The engine's cell area at synthesis is 21.7% below release
  1.1, the function is unchanged bit for bit (every locked bench run passes on
  the RTL and, at sign-off, on both netlists) and `LANES` stays 3.
- The extremes bench (`tests/benches/lombok_ste_extremes_tb.sv`), the top's
  extra bench: centers at -128 and 127, full-scale samples of both signs with
  `Er` and `Et` at 2^35, zero fill at both ends of a line and back-to-back
  line changes, checked against the model. `scripts/probe_energy.sh` counts
  each extreme at the engines' ports.
- The link is budgeted from the `clk` pin in mode shift as in func, as the
  locked limits now give it; `bf_ready` stays held low in test mode (integration
  notes, section Clocks).
- The tree stage's setup repair runs in two passes, the second without the
  rebuffer move (`runs/top_tree_repair.rst`): on release 1.1's placement no
  chain of four or more repair buffers was left (one of 46 before), and in
  top route 9 none was found after the tree, after global route or before the
  routed repair. The engine's repairs run without that move.
- The routed repair's antenna rounds end with a check of the last route and
  stop the stage on a violation (`make antenna-check-failure` shows it).
- The layout pictures have a legend.

Open:

- The energy probe (`scripts/probe_energy.sh --all`, about 2.5 h in Icarus)
  gave `PROBE PASS` over all 15 runs on release 1.2's RTL: the extremes
  bench's `centers` reaches centers of -128 (1,955 kernels) and 127 (384),
  `full_scale` reaches `Er` of 2^35 (3,859) and `Et` of 2^35 (582) and
  full-scale samples of both signs, and the locked runs reach zero fill at
  both ends of a line and back-to-back line changes. Its weak points: the
  climbing kernels always peak at the window edge, so the fit is not exercised
  near the center limits, and the zero-fill counts are taken from each
  kernel's number and center, not from the window data. `make probe-energy`
  is not part of `make signoff`.
- Mutant survivors 3, 18, 24, 25 and 105 of the top and 17, 19, 22 and 104 of
  the engine stay listed, each argued from the RTL in `runs/mutants.rst`.
- Synthesis maps every carry-propagate add as a ripple chain, whatever the
  RTL's prefix structure, since the flow's ABC script does not use the clock
  period (`runs/engine_route_3.rst`). The engine works around it with adds in
  halves; the flow itself is unchanged.
- The specification's reference-energy unit uses five squarers at every lane
  count, one more than the plan's count at 3 and 4 lanes, because it keeps the
  entering and leaving samples and squares one lag a cycle instead of storing
  31-bit squares (specification, section Reference energy). The 6-lane
  schedule is specified and not built.
- The top's hold repair still puts chains of seven or eight delay cells from
  the link's port flip-flops, on their early clock branch, to the skid
  registers (45 such chains on release 1.1's placement,
  `runs/top_tree_repair.rst`); they meet timing and were not looked into
  further.

## RTL freeze

The RTL of release 1.1 was frozen at commit 053bd8c, with two later changes
that each gave its reason. The freeze was lifted for the area recovery of
release 1.2 only, and is declared again at commit 5dbbf7b, the RTL of engine
route r12h and top route 9. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit. Coverage is part of CI.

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
| the reference-energy extremes reached by the benches (Icarus, over an hour for the centers run) | `scripts/probe_energy.sh` | `probe-energy`, `probe-energy-failure` |
| the routed repair's antenna check | `flow/lombok_ste/eco.tcl` | `antenna-check-failure` |
| floorplan and scan targets after placement | `scripts/check_floorplan.py` | `check-floorplan`, `check-floorplan-failure` |
| hand-off views read back by their consumers | `scripts/check_views.py` | `views`, `check-views`, `check-views-failure` |

`make signoff` (`scripts/signoff_all.sh`) rebuilds both levels from a clean
checkout to GDS, runs `signoff run` in full at each level and every own
check except the energy probe, and prints a summary in
`build/signoff_all/summary.txt`. The engine's sign-off and own checks run
beside the top's flow. `STE_RECORD="ste_engine lombok_ste"` signs off the
named levels with `--record`, for a commit whose flow moves their figures. A
release ends on a commit that holds its own record: a run with `--record`,
the commit of `runs/signoff.csv`, then `make signoff` without `STE_RECORD` on
a clean checkout of that commit, and the tag only where that passes. Start it
first in a session: make signoff 4 took 2 h 37 min, a later run of the
same commit 4 h 18 min and make signoff 5 2 h 32 min.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `tests/benches/` | the extremes bench, another bench of the same top |
| `model/` | the bit-exact reference model, the case generator and the cadence model |
| `tests/cases/` | generated stimulus and expected results, and the bad inputs of the own checks |
| `tests/probes/`, `tests/fourstate/`, `tests/models/` | the sum path and energy probes, the four-state bench, the clock gate's model |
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

It runs `signoff run --only lock,design,bench,coverage,mutants` at the top
(the extremes bench counts for coverage and mutants) and
`--only lock,design,bench` at the engine, the four-state simulation and its
failing case, the engine's flow through global placement with its flow checks,
`signoff run --early` on the placed engine and on the top's synthesized
netlist, and the floorplan check with its failing case. On a clean clone of
commit fab34e0 with an empty HOME it passed in 9 min 35 s.

## Build

    make engine-abstract         # engine to GDS and its abstract and timing views
    make top-final               # top to GDS on the engine's views
    make signoff                 # both levels from scratch, sign-off and own checks
    make views check-views       # hand-off views and their read-back check

Each stage saves its database under `build/flow/` and is run again only when
the content of its inputs changes. `make help` lists the flow targets.
