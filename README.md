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

The routed top (top route 7, the layout of make signoff 4): the four engines in two rows with their pins
toward the spine, which holds the link ingress at the west edge, the column
merges under each column's pins, the normalizer, the prior table in the
middle, the peak and fit unit and the result egress at the east edge. Cells
are coloured by unit; `runs/ste_engine_route.png` is the engine.

The design is **signed off at both levels**. `make signoff` from a clean
checkout of commit e829d75 (make signoff 4, `runs/make_signoff_4.rst`) gave
`SIGNOFF PASS` for the engine (`ste_engine`) and for the top (`lombok_ste`),
and every own check of the project passed. `signoff run --release` then
passed at both levels on that run's layouts. Commit e829d75 is release 1.1
(tag `v1.1`). Release 1.0 (tag `v1.0`, commit a301964, make signoff 2) was
not signed off at the top. The figures in this file come from make signoff 4
on commit e829d75 unless a row names another run; `runs/runs.rst` gives each
run's commit.

## Targets and results

Each figure names the run that gave it; `runs/runs.rst` gives the run's
commit and `runs/` its record. The engine's sign-off figures are in
`runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| estimate cadence | `estimate_interval * lanes` at most 192 | 64 x 3 = 192 | bench `workload`, both sign-off runs |
| engine size | 41,000 cells planned, at most 1.5 times in synthesis | 42,805 (40,475 logic) | make signoff 4 (engine route 2) |
| top size | 34,000 cells planned | 36,037 (34,095 logic) | make signoff 4 |
| engine outline | 1.4 to 1, at most 1.7 mm2, 52% starting utilization | 1,535.04 x 1,096.20 um (1.400), 1.683 mm2, 51.96% | make signoff 4, `check-targets` |
| top channels | at most 40 um | 39.84 um | top floorplan, `check-targets` |
| top setup at placement | within 5% of 8.695 ns (-0.43 ns) | +1.45 ns | top place 4 |
| engine setup, hold | slow 5% OCV 0.26 ns; hold slow and fast | +0.239 ns, +0.042 ns (fast) | make signoff 4 |
| top setup | as above | +0.295 ns (func slow); shift +5.149 ns | make signoff 4 (top route 7) |
| top hold | as above | func +0.273 ns (slow), +0.088 ns (fast); shift +0.088 ns (fast), `bf_ready` held low in test mode | make signoff 4 |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | clean at both levels | make signoff 4 |
| clock slew and port skew | 150 ps at typical; port registers within 2% or 300 ps | engine pass (port skew 0.117 ns); top pass (clock slew 122.2 ps, port skew 0.166 ns) | make signoff 4 |
| link inside the block | 3.05 ns from the `clk` pin | worst 1.705 ns of 2.785 ns (3.05 ns less the uncertainty) at `bf_ready`; 48 port flip-flops at 0.466 to 0.496 ns of insertion | `check-targets` in make signoff 4 |
| static IR drop | 1.5% each level, 3% in sum | engine 0.23%; top 0.30%; sum 0.53% | make signoff 4, `check-targets` |
| power, workload | none set | engine 39.1 mW; top 188.5 mW with the four engines at their own runs' figure (clock tree 15.7 mW) | make signoff 4 (typical, estimates for the SRAMs) |
| DRC, LVS | kit decks, no waiver | clean at both levels; antennas clean | make signoff 4 |
| coverage | 90% of lines and branches | 100% lines, 100% branches | make signoff 4 (top) |
| mutants | 26 of 30, 14 of 20 in control | top 90% and 100% (survivors 18, 23, 24); engine 100% and 90% (survivors 102, 110) | make signoff 4, `runs/mutants.rst` |
| scan shift | every chain | engine 4 chains, top 20 chains with the engines inside, pass | make signoff 4 |
| flat timing | setup and hold across the hierarchy | pass: func slow setup +0.345 ns, func fast hold +0.015 ns, shift slow setup +5.282 ns, shift fast hold +0.015 ns, every load annotated | make signoff 4 |
| four-state simulation | no unknown control output after reset | pass | `fourstate` (CI) |


## Status

Closed:

- The sum path rework (beat-by-beat merge, per-engine context in the
  normalizer and peak unit) with its review rows T1 to T5, bench runs and
  probe; the top places at +1.45 ns against the -0.43 ns target, and its
  global route has no overflow (top place 4).
- Both levels signed off: `SIGNOFF PASS` from `signoff run` in full at the
  engine and at the top, every mode and corner, DRC, LVS and antennas clean,
  built from a clean checkout of e829d75 by `make signoff` (make signoff 4,
  figures in `runs/signoff.csv`), and `signoff run --release` at both levels
  on that run's layouts.
- The top's closure (`runs/top_route_4.rst`, `runs/top_route_5.rst`,
  `runs/top_route_6.rst`): wire estimates fitted to the routed extraction;
  `test_mode` buffered after the tree; the routed repair extracting as
  sign-off does, at max and min RC, on the kept global routes; chains of
  repair buffers removed before it; and `bf_ready` held low in test mode, so
  that mode shift, which counts the link from the mean clock arrival, has no
  output hold on it (an RTL change after freeze, below).
- The project's own checks, each with its failing case: scan shift through
  all 20 chains with the engines inside, the four-state simulation, flat
  timing in both modes at both corners, the targets the command does not
  measure, the sum path probe, the floorplan check and the hand-off views of
  both levels with their read-back check.
- Release 1.1 (tag `v1.1`, commit e829d75); release 1.0 (tag `v1.0`,
  commit a301964), whose top was not signed off, stays as it was.
- RTL freeze, coverage in CI, the macro table and the integration notes.

Open, none of them a sign-off item (`signoff/pending` is empty):

- The tree stage's setup repair can string repair buffers in series (46 on
  one link path in top route 6). The routed repair removes every such chain
  of four or more before it repairs, so the cause stays in the tree stage.
- The routed repair's antenna loop inserts diodes and routes again, but does
  not check the layout after its last route. In make signoff 3 one net was
  left over the antenna ratio (322.72 against 200, top route 6); in make
  signoff 4 none was, and sign-off's antenna check stands behind the loop.
- Mutant survivors 18, 23 and 24 of the top and 102 and 110 of the engine
  stay listed, each argued from the RTL in `runs/mutants.rst`.
- The locked limits give the link's budget against the `clk` pin in mode
  func only. In mode shift the link is held to the mean clock arrival, which
  the design meets by holding `bf_ready` low in test mode; the budget of the
  link in mode shift is therefore not a pin budget.

## RTL freeze

The RTL is frozen at commit 053bd8c. The first full pass of both levels asked
for one RTL change after the sum path rework (the merge's fairness assertion
is judged only out of reset, because gate-level runs start from random
flip-flops). A later RTL change needs a reason from a report, a review or a
failing test, written in its commit. Coverage is part of CI. Commit 6d508a4
made one such change, from the sign-off report of the shift-mode output hold
on `bf_ready`: `test_mode` holds `bf_ready` low (`runs/top_route_6.rst`).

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
