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

The routed top of release 1.4 (top route 14, the layout of make signoff 7): the four
engines in two rows with their pins toward the spine, which holds the link
ingress at the west edge, the column merges under each column's pins, the
normalizer with its two pipes, the prior table in the middle, the peak and
fit unit and the result egress at the east edge. Cells are coloured by unit,
with the legend below the layout; `runs/ste_engine_route.png` is the engine,
whose window lies between the northern banks with the four lanes as one
block under it.

Release 1.4 (tag `v1.4`, commit cd0c2ef) is **signed off at both levels**
by make signoff 7 from a clean checkout of the tagged commit, which holds its
own record, with `signoff run --release` passing at both levels
(`runs/make_signoff_7.rst`). It changes the status counters and times every
path across the engine's pins at corner parasitics. Release 1.3 (tag `v1.3`,
commit f37997a), the speed grade at four lanes, is signed off at both levels
by make signoff 6 (`runs/make_signoff_6.rst`), release 1.2 (tag `v1.2`,
commit fab34e0) by make signoff 5 (`runs/make_signoff_5.rst`). Release 1.1
(tag `v1.1`, commit e829d75) stays as it was.

## Targets and results

Each figure names the run that gave it; `runs/runs.rst` gives the run's
commit and `runs/` its record. Release 1.3 is make signoff 6 on commit
f37997a (`runs/make_signoff_6.rst`). Release 1.4 is make signoff 7 on commit
cd0c2ef (`runs/make_signoff_7.rst`), which rebuilt engine route r14a and top
route 14 (`runs/top_route_13.rst`) byte for byte in their netlists and DEF;
figures that sign-off does not give name their own check.

| target | specification | release 1.3 | release 1.4 |
|---|---|---|---|
| lanes, estimate interval | `estimate_interval * lanes` at most 192 | 4 lanes, 48.000 cycles, no cycle of `bf_valid` low (bench `workload`, both sign-off runs) | the same |
| tracking frame | `estimate_interval * 256` at most 12,288 cycles | 12,288 cycles, 9.36 kHz (goal `tracking_frame_cycles` at both levels) | the same |
| engine cells and cell area at synthesis, buffers aside | 41,000 planned, at most 1.5 times | 30,676 cells, 464,552 um2 (`runs/trial_synthesis.rst`) | the same engine |
| top cells at synthesis | 34,000 planned, at most 1.5 times | 44,933 (sign-off's count) | 44,545 (sign-off's count) |
| engine outline | 1.4 to 1, 52% starting utilization | 1,465.92 x 1,047.06 um (1.400), 1.535 mm2 | the same, utilization 51.76% (`check-targets`) |
| top die area | at most 8,370,000 um2 | 7,984,264 um2 (2,991.84 x 2,668.68 um) | 7,972,954 um2 (2,991.84 x 2,664.90 um) |
| top channels | at most 40 um | 39.84 um | 39.84 um |
| engine setup, hold | slow 5% OCV 0.26 ns; hold slow and fast | +0.110 ns, +0.144 ns (fast) | +0.110 ns, +0.144 ns (fast), engine route r14a |
| top setup, hold | as above | +0.325 ns (func slow); +0.075 ns (fast, both modes) | +0.458 ns (func slow); +0.094 ns (fast, both modes), on the engine's corner-extracted models |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | clean at both levels | clean at both levels |
| clock slew and port skew | 150 ps at typical; port registers within 3% of the period or 500 ps, since both levels hold macros | engine 102.6 ps, 0.193 ns; top 142.8 ps, 0.215 ns (clk) and 0.170 ns (hclk) | engine 102.6 ps, 0.193 ns; top 147.65 ps, 0.197 ns (clk) and 0.110 ns (hclk) |
| link inside the block | 3.05 ns from the `clk` pin, in both modes | 1.999 ns of 2.785 ns at `bf_ready` | 2.008 ns of 2.785 ns at `bf_ready` (`check-targets`) |
| static IR drop | 1.5% each level, 3% in sum | engine 0.18%, top 0.39%, sum 0.57% | engine 0.18%, top 0.12%, sum 0.30% (`check-targets`) |
| power, workload | none set | engine 34.5 mW; top 175.2 mW with the engines | engine 34.5 mW; top 174.8 mW with the engines |
| DRC, LVS, antennas | kit decks, no waiver | clean at both levels | clean at both levels |
| coverage | 90% of lines and branches | 100% at both levels | 100% of lines and branches at both levels, by the design's own bench |
| mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 19 of 20; engine 27 of 30 and 19 of 20 | top 26 of 30 and 19 of 20, survivors 3, 19, 24, 25, 105 (`runs/mutants.rst`); engine as in release 1.3 |
| flat timing | setup and hold across the hierarchy | pass on nominal RC: func slow setup +0.399 ns, func fast hold +0.022 ns | pass on sign-off's max and min RC: func slow setup +0.113 ns, func fast hold +0.076 ns, shift slow setup +6.231 ns, shift fast hold +0.076 ns |
| four-state simulation, scan shift | no unknown control output after reset; every chain | pass (make signoff 6) | pass (make signoff 7), each with its failing case |

## Status

Closed in release 1.4:

- The status counters: the tag error and frame counts take their event in
  the cycle in which the ingress acts on it, so that every status copy holds
  the ingress state together with the counts of the same events. The locked
  bench's run `status_coherent` failed before the change and passes with it.
  Sign-off passes twelve bench runs at most, so `status_coherent` stands in
  `design.json` and the bench's `sum_path` run is an extra bench of the same
  testbench for coverage and mutants. `make probe-sum-path`, in CI and in
  `make signoff`, requires it to pass.
- Paths across the engine's pins: the engine's flow writes its timing models
  from each corner's own extraction, as the hand-off views are written
  (`doc/integration.rst`, section Corners). Flat timing reads both levels'
  parasitics from their sign-off runs, max RC at slow and min RC at fast.
- The top's routed repair gives a clock net whose register pins break the
  clock slew limit a buffer of its own for those pins (one net in top route
  14).
- No scripts or patches of earlier ECOs are left over: release 1.3's layout
  was made by the same flow stages, which release 1.4 runs again.

Open:

- Flat timing reads the standard cells' Liberty that the flow and sign-off
  read, the flow platform's revision 0.1.3. On the kit's own later revision
  0.1.4, flat timing of top route 13 read func slow setup -0.055 ns inside each
  engine (`u_sequencer/load_select_q[2]` to the window's
  `g_row[1].g_entry[4].shifted[1]`, +0.110 ns in the engine's sign-off on
  0.1.3) and func fast hold +0.022 ns. The design has not been closed on
  revision 0.1.4.
- The engine's hand-off models and the flow's models come from the same
  extraction and differ by up to about 38 ps in clock-to-output at fast: the
  hand-off writer reads the constraints with the tree marked built and
  `scan_en` free, the abstract stage with `read_sdc` and `scan_en` at 0
  (`runs/top_route_13.rst`). The cause was not traced further.
- The interface chapter gives the status registers' lag as up to 11 `hclk`
  and 7 `clk` cycles. That count includes a cycle by which the counters lagged
  their events before release 1.4. It remains an upper bound.
- Mutant survivors 3, 19, 24, 25 and 105 of the top and 17, 19, 22 and 105
  of the engine stay listed, each argued from the RTL in `runs/mutants.rst`.
- The energy probe (`scripts/probe_energy.sh --all`) is not part of `make
  signoff`. It passed on release 1.4's RTL in the working build of commit
  2fcf7a1, and its failing case was rejected (`runs/make_signoff_7.rst`).
- The specification's reference-energy unit uses five squarers at every lane
  count (review row V1). The 6-lane schedule is specified and not built.

## RTL freeze

The RTL of release 1.1 was frozen at commit 053bd8c and that of release 1.2
at commit 5dbbf7b. The freeze was lifted for release 1.3's speed grade, whose
only RTL change is `LANES` 4 (commit 0b080ad), and is declared again at that
commit. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit: release 1.4 changes `ste_core_control`
on the failing bench run `status_coherent` (commit cdce219). Coverage is part
of CI.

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
| flat timing across the hierarchy, both modes, slow and fast, on each level's parasitics from its sign-off run and sign-off's cell Liberty | `scripts/flat_timing.tcl` | `flat-timing`, `flat-timing-failure` |
| engine starting utilization, channel widths, the link's port flip-flops against 3.05 ns inside, IR drop of both levels against 3% | `scripts/check_targets.py` | `check-targets`, `check-targets-failure` |
| the review's sum path cases reached by the bench | `scripts/probe_sum_path.sh` | `probe-sum-path`, `probe-sum-path-failure` |
| the cadence model against one engine's pass timing in the RTL at 3 and 4 lanes (Icarus, about two minutes) | `scripts/compare_cadence.py` | `cadence-compare`, `cadence-compare-failure` |
| the reference-energy extremes reached by the benches, peaks inside the window near the center limits among them (Icarus; the extremes bench's centers run took 4 h on this machine) | `scripts/probe_energy.sh` | `probe-energy`, `probe-energy-failure` |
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
same commit 4 h 18 min, make signoff 5 2 h 32 min, make signoff 6 2 h 24 min
and make signoff 7 5 h 55 min on this machine.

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
(the extremes bench and the bench's `sum_path` run count for coverage and
mutants) and `--only lock,design,bench` at the engine, the four-state
simulation and its failing case, the sum path probe, which requires the
`sum_path` run to pass, the engine's flow through global placement with its
flow checks, `signoff run --early` on the placed engine and on the top's
synthesized netlist, and the floorplan check with its failing case. On a clean clone of
commit cd0c2ef with an empty HOME it passed in 34 min 5 s, with other runs
beside it on the machine.

## Build

    make engine-abstract         # engine to GDS and its abstract and timing views
    make top-final               # top to GDS on the engine's views
    make signoff                 # both levels from scratch, sign-off and own checks
    make views check-views       # hand-off views and their read-back check

Each stage saves its database under `build/flow/` and is run again only when
the content of its inputs changes. `make help` lists the flow targets.
