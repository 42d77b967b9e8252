Make signoff 7: release 1.4 from a clean checkout
=================================================

``make signoff`` (``scripts/signoff_all.sh``) ran in a fresh clone of commit
cd0c2ef with an empty build folder, without ``STE_RECORD``, and with the
specification's locked limits beside the checkout. That commit holds its own
record: the engine's rows of ``runs/signoff.csv`` are those of engine route
r13f, which engine route r14a repeats figure for figure (``--record`` run in
the working build of commit 33fea47), and the top's rows were written by the
working build's ``--record`` run of top route 14 (commit b943726,
``top_route_13.rst``). Both levels' record checks therefore compared their
figures, and the lock check compared the configuration with the locked
limits, bench and cases.

The run rebuilt both layouts from the committed files: the engine's final
netlist, DEF, Liberty views and abstract equal those of engine route r14a in
the working build byte for byte, and its corner SPEF files differ only in
their date lines; the top's final netlist and DEF equal those of top route
14. The databases differ from the working build's, and the GDS files from
byte 18 on, where the header's date stands; they were not compared further.

``signoff run --release`` ran at each level in the same clone on the run's
layouts, each in a folder of its own (``build/signoff/ste_engine.release``,
``build/signoff/lombok_ste.release``): the engine's once its flow had ended,
beside the top's flow, and the top's once the top's flow had ended, beside
the top's sign-off of the run. Commit cd0c2ef is tagged ``v1.4``.

The run took 5 h 55 min (17:48 to 23:43 on the clock of the machine), beside a
run of the energy probe on two cores: the engine's flow (4,257 s), then the
top's flow (8,535 s) beside the engine's sign-off (2,531 s) and own checks,
then the top's sign-off (6,646 s, its DRC ending last) and own checks. The
engine's ``--release`` run took 1,459 s and ended during the top's flow; the
top's ``--release`` run took 2,202 s (its DRC 1,442 s, without the kit's
extra rules, as sign-off leaves them out of a release over 10,000 cells) and
ended during the top's sign-off of the run.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - engine flow to views
     - pass (4,257 s), engine route r14a
   * - top flow to GDS
     - pass (8,535 s), top route 14
   * - ``signoff run`` at the engine
     - ``SIGNOFF PASS ste_engine: 30 passed; not applicable: frozen,
       rebuilt, levels, faults`` (2,531 s, its DRC 2,508 s): setup +0.110 ns
       at func slow, hold +0.144 ns at the fast corner, outline 1.535 mm2 at
       1.4000 to 1, 32,361 cells at synthesis, 34.49 mW on the workload, IR
       drop 0.18%, clock slew 102.6 ps, port skew 0.193 ns, tracking frame
       12,288 cycles, DRC, LVS and antennas clean, coverage 100% of 454 lines
       and 156 branches, mutants 27 of 30 (one more proved equivalent) and 19
       of 20, lock compared and record compared (20 of 20)
   * - ``signoff run`` at the top
     - ``SIGNOFF PASS lombok_ste: 31 passed; not applicable: frozen, rebuilt,
       faults`` (6,646 s, its DRC 6,634 s): setup +0.458 ns at func slow, hold
       +0.094 ns at the fast corner in both modes and +0.294 ns at func slow,
       no slew, capacitance or fanout miss, antenna, routing, DRC and LVS
       clean, die 7,972,954 um2 against the goal of 8,370,000, 44,545 cells at
       synthesis, cadence 192, tracking frame 12,288 cycles, clock slew 147.65
       ps, port skew 0.197 ns (clk) and 0.110 ns (hclk), IR drop 0.12%, 174.81
       mW with the engines at their own run's figure, coverage 100% of 1,199
       lines and 564 branches, mutants 26 of 30 (two set aside) and 19 of 20,
       lock compared and record compared (20 of 20)
   * - scan shift, engine and top, and the failing case
     - pass (engine 94 s, 4 chains; top 304 s, 20 chains with the engines
       inside); the broken netlist is rejected
   * - four-state simulation and its failing case
     - pass (36 s and 43 s); the failing case fails without a reset
   * - sum path probe and its failing case
     - ``PROBE PASS`` on the bench's ``sum_path`` run (960 s); the spread
       schedule is rejected (874 s)
   * - routed repair's antenna check, failing case
     - rejected, as it must be
   * - flat timing and its failing case
     - pass at all four sessions on sign-off's corner parasitics of both
       levels, every load annotated (684 s): func slow setup +0.113 ns and hold
       +0.294 ns, func fast hold +0.076 ns, shift slow setup +6.231 ns, shift
       fast hold +0.076 ns; the bad constraints and the netlists without
       diodes are rejected (348 s)
   * - targets and their failing cases
     - ``CHECK TARGETS PASS: 7 passed, 0 failed``: link 2.008 ns of 2.785 ns
       inside at ``bf_ready``, channels 39.84 um, engine utilization 51.76%,
       IR drop 0.18% + 0.12% = 0.30%; the bad cases are rejected
   * - views, check-views and the damaged views
     - pass: both levels' views built (317 s) and read back (28 s); the
       damaged copies rejected, each with its own complaint
   * - verdict
     - ``MAKE SIGNOFF: signed off at both levels``
   * - ``signoff run --release``
     - engine ``SIGNOFF PASS ste_engine: 30 passed`` with the lock and the
       record (20 of 20) compared; top ``SIGNOFF PASS lombok_ste: 31
       passed`` with the lock and the record (20 of 20) compared: setup
       +0.458 ns, hold +0.094 ns at fast in both modes, 174.81 mW, coverage
       100% of 1,199 lines and 564 branches, mutants 26 of 30 (two set aside)
       and 19 of 20

The energy probe (``scripts/probe_energy.sh --all``) is not part of ``make
signoff``. It ran on release 1.4's RTL in the working build of commit
2fcf7a1, beside this run on two cores (4 h 12 min), and passed: every figure
is reached by some run of the two benches, the fit near both center limits
by the extremes bench's ``centers_inside`` run. Its failing case, the extremes bench on ``tests/cases/centers_short``,
was rejected for want of the center limits and the peaks near them (19 min).

Release 1.3 and release 1.4
---------------------------

Release 1.3 is make signoff 6 on commit f37997a; release 1.4 is this run. The
RTL differs in ``ste_core_control`` only (the status counters count on
``tag_error`` and ``frame_done`` themselves), and the bench has the run
``status_coherent`` in place of ``sum_path``, which is now an extra bench.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - engine cells at synthesis
     - 32,361
     - 32,361
   * - top cells at synthesis
     - 44,933
     - 44,545
   * - top die
     - 7,984,264 um2 (2,991.84 x 2,668.68 um)
     - 7,972,954 um2 (2,991.84 x 2,664.90 um)
   * - engine setup, hold (fast)
     - +0.110 ns, +0.144 ns
     - +0.110 ns, +0.144 ns
   * - top setup, hold (fast)
     - +0.325 ns, +0.075 ns
     - +0.458 ns, +0.094 ns
   * - top clock slew, port skew (clk, hclk)
     - 142.8 ps, 0.215 ns, 0.170 ns
     - 147.65 ps, 0.197 ns, 0.110 ns
   * - flat timing: func slow setup, func fast hold
     - +0.399 ns, +0.022 ns (nominal parasitics of both levels)
     - +0.113 ns, +0.076 ns (sign-off's corner parasitics of both levels)
   * - power on the workload, engine and top
     - 34.5 mW, 175.2 mW
     - 34.5 mW, 174.8 mW
   * - static IR drop, engine + top
     - 0.18% + 0.39% = 0.57%
     - 0.18% + 0.12% = 0.30%
