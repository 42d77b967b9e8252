# Lombok-STE

Lombok-STE is the speckle-tracking displacement estimator of an ultrasound
elastography SoC. It compares RF lines from the beamformer, kernel by kernel,
with a stored reference frame and reports for every 32-sample kernel an axial
displacement in 1/64 sample and a peak normalized correlation. Four tracking
engines (`ste_engine`, hardened once and placed four times) form the lag sums,
and a shared unit in the top (`lombok_ste`) normalizes them, refines the peak and
keeps the previous estimate of every kernel in a prior table. The block is built
in IHP SG13G2 for 115 MHz on the memory release without the 512x64 SRAM, with
17 SRAM macros: four RM_IHPSG13_1P_512x32 in each engine and one
RM_IHPSG13_1P_256x32 at the top.

![engine after detailed placement](runs/ste_engine_place.png)

The engine after detailed placement (run engine place 2): the four store
macros in the corners, pins facing the central band, signal pins on the south
edge. The top after detailed placement is in `runs/lombok_ste_place.png`.

The design is **not signed off**. It has been taken through detailed
placement at both levels; clock trees, routing, GDS and the whole `signoff run`
have not been run yet.

## Targets and results

Figures come from the runs named, on the commits that `runs/runs.rst` gives for
each run. `runs/` has the records.

| target | specification | measured | run |
|---|---|---|---|
| estimate cadence | `estimate_interval * lanes` at most 192 | 64 x 3 = 192 | signoff bench, `test=workload` |
| lanes | 3, 4 or 6, nearest 18,000 cells an engine | 3 | trial synthesis |
| engine size | about 18,000 cells (planned) | 40,536 cells without buffers | engine synthesis |
| top size | about 15,000 cells of its own | 44,175 cells without buffers, engines and the table aside | top synthesis |
| engine setup at slow_1p08V_125C, 5% OCV, 0.26 ns | within 5% of 8.695 ns after placement (-0.43 ns) | worst slack 0.00 ns, TNS 0 | engine place 2 |
| top setup, same conditions | within 5% after placement | -2.43 ns, TNS -92.41 ns | top place 2 |
| engine outline | rectangle 1.4 to 1 at 52% starting utilization | 1,535.04 x 1,096.20 um (1.40), sized at 52%, 58% after scan replacement | engine floorplan |
| top outline | rectangles, channels of at most 40 um | 3,161.76 x 2,831.22 um, channels 39.84 um | top floorplan |
| RTL coverage | 90% of lines and branches | 100% lines, 99.81% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff mutants |
| hold, link and result budgets, slew, IR drop, DRC, LVS | as the limits give | not measured | none yet |

## Status

Closed:

- Specification, interface and review table in `doc/`, with the review
  findings and the second review's cases covered by named bench runs.
- Bit-exact model, generated cases, and the RTL of both levels at full size.
- The testbench passes all eleven runs under `signoff run --only
  lock,design,bench` at both levels; coverage and mutants pass at the top.
- Placement of the engine within its timing target, detailed placement of
  the top on the designed floorplan, and `signoff run --early` on the placed
  engine and on the top's global placement.

Open:

- The top's placed timing: -2.43 ns after detailed placement, against the
  target of -0.43 ns. The worst paths run from the link ingress's state
  through the core control's command decode to the status counters, then the
  arbiter's header FIFO and the divide's operand register
  (`runs/top_place_1.rst`, top place 2). A first round of RTL fixes took it
  from -5.06 ns; a second round (top place 3, commit 6bcf7c5) removed those
  control paths but left -4.01 ns on the arbiter's output multiplexer.

- Clock trees, routing, GDS and the whole sign-off run at both levels. No
  timing figure here has parasitics from a routed layout.
- Size: the engine is 2.3 times and the top's own logic more than twice the
  planned cell count. The lanes' Booth multipliers and the sum arbiter's
  whole-kernel buffers are the cause (`runs/trial_synthesis.rst`).
- The specification's planned sizes in the locked limits (36,000 cells for an
  engine and 30,000 for the top) are twice the requirements' estimates of
  18,000 and 15,000, so the size check holds the design to a looser bar than
  the estimates. They are listed here and stay as locked.
- Three mutants survive (28 of 30); each is argued unobservable at the ports in
  functional mode in `runs/mutants.rst`.
- The scan shift simulation, flat timing across the hierarchy and the checks
  of skew at the link's port flip-flops are not written yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the cadence model |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py`, and a bad floorplan |
| `tests/fourstate/` | the four-state simulation |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and hooks for each level |
| `scripts/` | platform copy, floorplan generator, stage runner and project checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and Python 3 with PyYAML, with the IHP SG13G2 kit under
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

`build/` holds everything that is built. Make it a link to a large disk before
the first run if the checkout is small.

## Test

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at the top and
`--only lock,design,bench` at the engine, the four-state simulation and its
failing case, the engine's flow through global placement with its flow checks,
`signoff run --early` on the placed engine and on the top's synthesized
netlist, and the floorplan check with its failing case. It takes about 40
minutes on 15 cores.

## Build

    make engine-place-detail     # engine: synthesis, floorplan, placement
    make top-place-detail        # top on the engine's early abstract
    make early                   # signoff --early on both placed levels
    make check-floorplan-detail  # floorplan and scan targets on both levels

Each stage saves its database under `build/flow/` and is run again only when
the content of its inputs changes. `make help` lists every target.
