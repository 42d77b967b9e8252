Make signoff 6: release 1.3 from a clean checkout
=================================================

``make signoff`` (``scripts/signoff_all.sh``) ran in a fresh clone of commit
f37997a with an empty build folder, without ``STE_RECORD``, and with the
specification's locked limits beside the checkout. That commit holds its own
record: the engine's rows of ``runs/signoff.csv`` were written by the working
build's ``--record`` run of engine route r13f (commit 6151c86) and the top's
by the working build's ``--record`` run of top route 12 (commit 609033a,
``top_route_10.rst``); the commits between them change documents, run
records and the views' output pins, which the engine's layout does not read.
Both levels' record checks therefore compared their figures, and the lock
check compared the configuration with the locked limits, bench and cases.

The run rebuilt both layouts from the committed files: the engine's final
netlist, Liberty views and abstract equal those of engine route r13f in the
working build byte for byte, and the top's final netlist and DEF those of top
route 12. The GDS files differ from the working build's in their time stamps.

``signoff run --release`` ran at each level in the same clone on the run's
layouts, each in a folder of its own (``build/signoff/ste_engine.release``,
``build/signoff/lombok_ste.release``): the engine's once its flow had ended,
beside the top's flow, and the top's once the top's flow had ended, beside
the top's sign-off of the run. Commit f37997a is tagged ``v1.3``.

The run took 2 h 24 min (22:32 to 00:56 on the clock of the machine): the
engine's flow (1,950 s), then the top's flow (3,225 s) beside the engine's
sign-off (1,225 s) and own checks, then the top's sign-off (2,796 s, its DRC
ending last at 2,791 s) and own checks. The engine's ``--release`` run ended
during the top's flow; the top's ``--release`` run (its DRC 602 s) ended with
the run's own sign-off of the top, at 00:45.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - engine flow to views
     - pass (1,950 s), engine route r13f
   * - top flow to GDS
     - pass (3,225 s), top route 12
   * - ``signoff run`` at the engine
     - ``SIGNOFF PASS ste_engine: 30 passed; not applicable: frozen,
       rebuilt, levels, faults`` (1,225 s): setup +0.110 ns at func slow, hold
       +0.144 ns at the fast corner, outline 1.535 mm2 at 1.4000 to 1, 32,361
       cells at synthesis, 34.49 mW on the workload, IR drop 0.18%, clock slew
       102.6 ps, port skew 0.193 ns, tracking frame 12,288 cycles, DRC (862
       KLayout rules), LVS and antennas clean, coverage 100% of 454 lines and
       156 branches, mutants 27 of 30 (one more proved equivalent) and 19 of
       20, lock compared and record compared (20 of 20)
   * - ``signoff run`` at the top
     - ``SIGNOFF PASS lombok_ste: 31 passed; not applicable: frozen, rebuilt,
       faults``: setup +0.325 ns at func slow, hold +0.075 ns at the fast
       corner in both modes and +0.227 ns at func slow, no slew, capacitance
       or fanout miss, antenna, routing, DRC and LVS clean, die 7,984,264 um2
       against the goal of 8,370,000, cadence 192, tracking frame 12,288
       cycles, clock slew 142.8 ps, port skew 0.215 ns (clk) and 0.170 ns
       (hclk), IR drop 0.39%, 175.2 mW with the engines at their own run's
       figure, coverage 100% of 1,206 lines and 566 branches, mutants 26 of 30
       (two set aside) and 19 of 20, lock compared and record compared (20 of
       20)
   * - scan shift, engine and top, and the failing case
     - pass (4 chains; 20 chains with the engines inside); the broken netlist
       is rejected
   * - four-state simulation and its failing case
     - pass (6,500 samples of the control outputs known); the failing case
       fails without a reset
   * - sum path probe and its failing case
     - ``PROBE PASS``; the spread schedule is rejected
   * - routed repair's antenna check, failing case
     - rejected, as it must be
   * - flat timing and its failing case
     - pass at all four sessions, every load annotated: func slow setup
       +0.399 ns and hold +0.165 ns, func fast hold +0.022 ns, shift slow setup
       +4.686 ns, shift fast hold +0.022 ns; the bad constraints and the
       netlists without diodes are rejected
   * - targets and their failing cases
     - ``CHECK TARGETS PASS: 7 passed``: link 1.999 ns of 2.785 ns inside at
       ``bf_ready``, channels 39.84 um, engine utilization 51.76%, IR drop
       0.18% + 0.39% = 0.57%; the bad cases are rejected
   * - views, check-views and the damaged views
     - pass: both levels' views built and read back, no output pin with
       capacitance; the four damaged copies rejected, each with its own
       complaint
   * - verdict
     - ``MAKE SIGNOFF: signed off at both levels``
   * - ``signoff run --release``
     - engine ``SIGNOFF PASS ste_engine: 30 passed`` with the lock and the
       record (20 of 20) compared; top ``SIGNOFF PASS lombok_ste: 31 passed`` with the lock and the record
       (20 of 20) compared

The energy probe (``scripts/probe_energy.sh --all``) is not part of ``make
signoff``; it passed at 4 lanes in the working build of commit f401961 on the
same RTL (README, Status).

Release 1.2 and release 1.3
---------------------------

Release 1.2 is make signoff 5 on commit fab34e0; release 1.3 is this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - lanes, estimate interval
     - 3, 64 cycles
     - 4, 48 cycles
   * - tracking frame
     - 16,384 cycles, 7.02 kHz at 115 MHz
     - 12,288 cycles, 9.36 kHz
   * - engine cells and cell area at synthesis, buffers aside
     - 27,961 cells, 425,893 um2
     - 30,676 cells, 464,552 um2
   * - engine outline
     - 1,428.96 x 1,020.60 um, 1.458 mm2
     - 1,465.92 x 1,047.06 um, 1.535 mm2
   * - top die
     - 7,456,103 um2 (2,917.92 x 2,555.28 um)
     - 7,984,264 um2 (2,991.84 x 2,668.68 um)
   * - engine setup, hold (fast)
     - +0.126 ns, +0.060 ns
     - +0.110 ns, +0.144 ns
   * - top setup, hold (fast)
     - +0.559 ns, +0.086 ns
     - +0.325 ns, +0.075 ns
   * - power on the workload, engine and top
     - 29.1 mW, 148.3 mW
     - 34.5 mW, 175.2 mW
   * - static IR drop, engine + top
     - 0.31% + 0.22% = 0.53%
     - 0.18% + 0.39% = 0.57%
