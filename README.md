# Lombok-STE

Lombok-STE is the speckle-tracking displacement estimator of an ultrasound
elastography SoC. It compares RF lines from the beamformer, kernel by kernel,
with a stored reference frame and reports for every 32-sample kernel an axial
displacement in 1/64 sample and a peak normalized correlation. Four tracking
engines (`ste_engine`, hardened once and placed four times) form the lag sums,
each with four lanes for the cross products and one reference-energy unit
that forms every lag's energy from the overlap of neighbouring lags. A shared
unit in the top (`lombok_ste`) merges their streams beat by beat, normalizes
them, refines the peak and keeps the previous estimate of every kernel in a
prior table. The block is built in IHP SG13G2 for 115 MHz on the memory
release without the 512x64 SRAM, with 17 SRAM macros: four
RM_IHPSG13_1P_512x32 in each engine and one RM_IHPSG13_1P_256x32 at the top.

![top after routing](runs/lombok_ste_route.png)

The routed top of release 1.3 (top route 12): the four engines in two rows
with their pins toward the spine, which holds the link ingress at the west
edge, the column merges under each column's pins, the normalizer with its two
pipes, the prior table in the middle, the peak and fit unit and the result
egress at the east edge. Cells are coloured by unit, with the legend below the
layout; `runs/ste_engine_route.png` is the engine, whose window lies between
the northern banks with the four lanes as one block under it.

Release 1.3 (tag `v1.3`, commit f37997a), the speed grade at four lanes, is
**signed off at both levels** by make signoff 6 from a clean checkout of the
tagged commit, which holds its own record, with `signoff run --release`
passing at both levels (`runs/make_signoff_6.rst`): `SIGNOFF PASS ste_engine`
(30 passed) and `SIGNOFF PASS lombok_ste` (31 passed), a tracking frame of
12,288 cycles, and every own check of `make signoff` passing. Release 1.2 (tag
`v1.2`, commit fab34e0), the engine's area recovery at three lanes, is signed
off at both levels by make signoff 5 (`runs/make_signoff_5.rst`) and is built
from its tag. Release 1.1 (tag `v1.1`, commit e829d75) stays as it was.

## Targets and results

Each figure names the run that gave it; `runs/runs.rst` gives the run's
commit and `runs/` its record. Release 1.2 is make signoff 5 on commit
fab34e0 (`runs/make_signoff_5.rst`). Release 1.3 is make signoff 6 on
commit f37997a (`runs/make_signoff_6.rst`), whose layouts are engine route
r13f (`runs/engine_route_4.rst`) and top route 12 (`runs/top_route_10.rst`),
byte for byte in their netlists and DEF; figures that sign-off does not give
name their own check or run.

| target | specification | release 1.2 | release 1.3 |
|---|---|---|---|
| lanes, estimate interval | `estimate_interval * lanes` at most 192 | 3 lanes, 64 cycles (bench `workload`) | 4 lanes, 48.000 cycles, no cycle of `bf_valid` low (bench `workload`, both sign-off runs) |
| tracking frame | `estimate_interval * 256` at most 12,288 cycles (goal of this release) | 16,384 cycles, 7.02 kHz at 115 MHz | 12,288 cycles, 9.36 kHz (goal `tracking_frame_cycles` at both levels) |
| engine cells and cell area at synthesis, buffers aside | 41,000 planned, at most 1.5 times | 27,961 cells, 425,893 um2 | 30,676 cells, 464,552 um2 (`runs/trial_synthesis.rst`) |
| top cells at synthesis, buffers aside | 34,000 planned, at most 1.5 times | 34,146 | 42,570, with the second normalizer pipe |
| engine outline | 1.4 to 1, 52% starting utilization | 1,428.96 x 1,020.60 um, 1.458 mm2 | 1,465.92 x 1,047.06 um (1.400), 1.535 mm2 |
| top die area | at most 8,370,000 um2 | 7,456,103 um2 (2,917.92 x 2,555.28 um) | 7,984,264 um2 (2,991.84 x 2,668.68 um) |
| top channels | at most 40 um | 39.84 um | 39.84 um |
| engine setup, hold | slow 5% OCV 0.26 ns; hold slow and fast | +0.126 ns, +0.060 ns (fast) | +0.110 ns, +0.144 ns (fast) |
| top setup, hold | as above | +0.559 ns (func slow); +0.086 ns (fast, both modes) | +0.325 ns (func slow); +0.075 ns (fast, both modes), +0.227 ns at func slow (make signoff 6) |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | clean at both levels | clean at both levels |
| clock slew and port skew | 150 ps at typical; port registers within 3% of the period or 500 ps, since both levels hold macros | engine port skew 0.125 ns, clock slew 67.8 ps; top clock slew 125.2 ps, port skew 0.326 ns | engine port skew 0.193 ns, clock slew 102.6 ps; top clock slew 142.8 ps, port skew 0.215 ns (clk) and 0.170 ns (hclk) (make signoff 6) |
| link inside the block | 3.05 ns from the `clk` pin, in both modes | 1.673 ns of 2.785 ns at `bf_ready` | 1.999 ns of 2.785 ns at `bf_ready` (`check-targets`, make signoff 6) |
| static IR drop | 1.5% each level, 3% in sum | engine 0.31%, top 0.22%, sum 0.53% | engine 0.18%, top 0.39%, sum 0.57% (make signoff 6) |
| power, workload | none set | engine 29.1 mW; top 148.3 mW with the engines | engine 34.5 mW; top 175.2 mW with the engines at 34.5 mW each (make signoff 6) |
| DRC, LVS, antennas | kit decks, no waiver | clean at both levels | clean at both levels (make signoff 6) |
| coverage | 90% of lines and branches | 100%, 100% | 100% of 1,206 lines and 566 branches at the top, 454 and 156 at the engine (make signoff 6) |
| mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 19 of 20; engine 27 of 30 and 19 of 20 | top 26 of 30 and 19 of 20, survivors 3, 19, 24, 25, 105; engine 27 of 30 and 19 of 20, survivors 17, 19, 22, 105 (`runs/mutants.rst`) |
| scan shift | every chain | engine 4 chains, top 20 chains, pass | engine 4 chains pass; top 20 chains with the engines inside, pass (make signoff 6) |
| flat timing | setup and hold across the hierarchy | pass: func slow setup +0.378 ns, func fast hold +0.041 ns | pass (make signoff 6): func slow setup +0.399 ns, func fast hold +0.022 ns, shift slow setup +4.686 ns, shift fast hold +0.022 ns; top route 11 failed at -0.003 ns (see Status) |
| four-state simulation | no unknown control output after reset | pass | pass, and its failing case fails |

The port-skew bar that sign-off applies is 3% of the period or 500 ps, the
one for levels that hold macros ('signoff help timing', section on clocks);
the README of release 1.2 gave the 2% or 300 ps bar of levels without macros,
which the top's 0.326 ns would have missed.

## Status

Closed:

- Release 1.3 (tag `v1.3`, commit f37997a), signed off at both levels by
  make signoff 6 from a clean checkout of the tagged commit, which holds its
  own record, with `signoff run --release` passing at both levels
  (`runs/make_signoff_6.rst`). The top's pending row on the tracking frame is
  removed, and `signoff/pending` is empty.
- The engine of release 1.3 is engine route r13f (`runs/engine_route_4.rst`).
  Its flow fences the window and the lanes for global placement only, takes the layers' parasitics from a fit to a routed
  engine at max RC, repairs setup within 0.8 ns and hold within 0.2 ns, and
  repairs slew and capacitance once more on the routed layout.
- Release 1.2 (tag `v1.2`, commit fab34e0), signed off at both levels by
  make signoff 5 from a clean checkout of the tagged commit, which holds its
  own record, with `signoff run --release` passing at both levels
  (`runs/make_signoff_5.rst`).
- Release 1.1 (tag `v1.1`, commit e829d75) and release 1.0 (tag `v1.0`,
  commit a301964) stay as they were (`runs/make_signoff_4.rst`).
- The speed grade's RTL: `LANES` 4 in the package sets the lanes, the
  window's taps, the sequencer's three passes, the energy unit's 4-lane
  schedule and the sum output's four accumulators, and the top's second
  normalizer pipe follows from it. Nothing else changed in the RTL. Every
  locked bench run passes on the RTL with `estimate_interval` 48.000 and no
  cycle of `bf_valid` low, and the review rows V1 to V4 are in
  `doc/design_review.rst`.
- The cadence model counts a pass `N + 3` cycles after its end, as the RTL
  does, and `make cadence-compare` compares it with engine 0's pass timing in
  the RTL at 3 and 4 lanes (sum output margin 6 cycles at 4 lanes).
- The extremes bench's run `centers_inside` puts the peaks inside the window
  at centers within 4 samples of -128 (594 kernels) and 127 (193), checked
  against the model, and the energy probe counts them. The sum path probe
  reaches all four review cases at 4 lanes.
- Adder mapping (`runs/adder_mapping.rst`): the flow's ABC step sources the
  area script, in which the clock period reaches no command, and the ripple
  chains come from Yosys's generic `abc -fast` pass before it. Four other
  settings were placed on the 4-lane engine; none paid, and the flow is
  unchanged.
- The link's hold chains (`runs/link_hold_chains.rst`): they make up the
  early branch's skew to the skid rows once per port bit, which three fixes
  tried at the tree stage only moved or traded against the link budget, so
  they stay. `scripts/link_hold_cells.py` counts them: 354 delay cells in
  release 1.2 and 342 (top route 12) in release 1.3.
- The engine's timing views: `write_timing_model` gave each output pin the
  capacitance of the engine's own net behind it, up to 0.111 pF, which the
  top counted into the outside load that the arcs are indexed by. The top's
  sign-off read the hold path from `sum_cross1[3]` at +0.10 ns where flat
  timing read -0.02 ns (top route 11). Since commit 609033a the view writers
  set output pins to 0 pF and `make check-views` rejects a model that does
  not (`doc/integration.rst`, section on the timing models' output pins).
  The engine views of releases 1.0 to 1.2 still carry the capacitance.

Open:

- Mutant survivors 3, 19, 24, 25 and 105 of the top and 17, 19, 22 and 105
  of the engine stay listed, each argued from the RTL in `runs/mutants.rst`.
- The energy probe's full run (`scripts/probe_energy.sh --all`, working build
  of commit f401961, 4 jobs, 20:10 to 22:12) passed at 4 lanes: every figure
  is reached, `fit_near_center_min` by 594 kernels and `fit_near_center_max`
  by 193 of `centers_inside`. Its zero-fill counts come from each kernel's
  number and center, not from the window data, and `make probe-energy` is not
  part of `make signoff`.
- The specification's reference-energy unit uses five squarers at every lane
  count (review row V1). The 6-lane schedule is specified and not built.

## RTL freeze

The RTL of release 1.1 was frozen at commit 053bd8c and that of release 1.2
at commit 5dbbf7b. The freeze was lifted for release 1.3's speed grade, whose
only RTL change is `LANES` 4 (commit 0b080ad), and is declared again at that
commit. A later RTL change needs a reason from a report, a review or a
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
| the cadence model against one engine's pass timing in the RTL at 3 and 4 lanes (Icarus, about two minutes) | `scripts/compare_cadence.py` | `cadence-compare`, `cadence-compare-failure` |
| the reference-energy extremes reached by the benches, peaks inside the window near the center limits among them (Icarus, over an hour for the centers run) | `scripts/probe_energy.sh` | `probe-energy`, `probe-energy-failure` |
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
same commit 4 h 18 min and make signoff 5 2 h 32 min and make signoff 6 2 h 24 min.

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
commit f37997a with an empty HOME it passed in 9 min 34 s.

## Build

    make engine-abstract         # engine to GDS and its abstract and timing views
    make top-final               # top to GDS on the engine's views
    make signoff                 # both levels from scratch, sign-off and own checks
    make views check-views       # hand-off views and their read-back check

Each stage saves its database under `build/flow/` and is run again only when
the content of its inputs changes. `make help` lists the flow targets.
