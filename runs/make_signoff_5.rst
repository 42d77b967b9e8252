Make signoff 5: release 1.2 from a clean checkout
=================================================

``make signoff`` (``scripts/signoff_all.sh``) ran in a fresh clone of commit
fab34e0 with an empty build folder, without ``STE_RECORD``, and with the
specification's locked limits beside the checkout. That commit holds its own
record: the rows of ``runs/signoff.csv`` for both levels were written by the
working build's ``--record`` runs of commit 9c99474 (engine route r12h, top
route 9) and committed in 7a14582; the commits after 9c99474 change documents,
run records and the energy probe's notes only. Both levels' record checks
therefore compared their figures and passed (19 of 19 at each level), and
the lock check compared the configuration with the locked limits, bench and
cases (0 of 40 locked files missing or changed).

The run rebuilt both layouts from the committed files: the engine's and the
top's final netlists are byte for byte those of engine route r12h and top
route 9 in the working build, and ``make pictures`` on the run's databases
drew ``ste_engine_route.png`` and ``lombok_ste_route.png`` identical to the
committed pictures.

After the run, ``signoff run --release`` ran at each level in the same clone
on the run's layouts, each in a folder of its own
(``build/signoff/ste_engine.release``, ``build/signoff/lombok_ste.release``).
Commit fab34e0 is tagged ``v1.2``.

The run took 2 h 32 min (10:13 to 12:46): the engine's flow (1,110 s), then
the top's flow (4,255 s) beside the engine's sign-off (1,203 s) and own checks,
then the top's sign-off (3,074 s, its DRC ending last at 3,069 s)
and own checks.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - engine flow to views
     - pass (1,110 s), engine route r12h
   * - top flow to GDS
     - pass (4,255 s), top route 9
   * - ``signoff run`` at the engine
     - ``SIGNOFF PASS ste_engine: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``: setup +0.126 ns at func slow, hold +0.060 ns
       at the fast corner, outline 1.458 mm2 at 1.4001 to 1, 29,631 cells at
       synthesis, 29.09 mW on the workload, IR drop 0.31%, clock slew 67.8 ps,
       port skew 0.125 ns, DRC (862 KLayout rules), LVS and antennas clean,
       coverage 100% of 454 lines and 156 branches, mutants 27 of 30 (one
       more proved equivalent) and 19 of 20 (survivors 17, 19, 22 and 104),
       lock and record compared
   * - ``signoff run`` at the top
     - ``SIGNOFF PASS lombok_ste: 31 passed; not applicable: frozen, rebuilt,
       faults``: setup +0.559 ns at func slow, hold +0.086 ns at the fast
       corner in both modes and +0.244 ns at func slow, no slew, capacitance
       or fanout miss, antenna, routing, DRC and LVS clean, die 7,456,103 um2
       against the goal of 8,370,000, cadence 192, clock slew 125.2 ps, port
       skew 0.326 ns (clk) and 0.038 ns (hclk), IR drop 0.22%, 148.3 mW with
       the engines at their own runs' figure, coverage 100% of 1,215 lines and
       574 branches, mutants 26 of 30 (two set aside) and 19 of 20 (survivors
       3, 18, 24, 25 and 105), lock and record compared
   * - scan shift, engine and top, and the failing case
     - pass (4 chains; 20 chains with the engines inside); the broken netlist
       is rejected
   * - four-state simulation and its failing case
     - pass (6,500 samples of the control outputs known)
   * - sum path probe and its failing case
     - ``PROBE PASS``; the failing case is rejected
   * - routed repair's antenna check, failing case
     - rejected, as it must be
   * - flat timing
     - pass at all four sessions, every load annotated: func slow setup
       +0.378 ns, func fast hold +0.041 ns, shift slow setup +4.751 ns, shift
       fast hold +0.041 ns
   * - flat timing failing case
     - rejected, as it must be
   * - targets and their failing cases
     - ``CHECK TARGETS PASS: 7 passed``: link 1.673 ns of 2.785 ns inside at
       ``bf_ready``, port flip-flops at 0.440 to 0.459 ns of insertion,
       channels 39.84 um, engine utilization 51.80%, IR drop 0.31% + 0.22% =
       0.53%
   * - views, check-views
     - pass: both levels' views built and read back (``check_views
       lombok_ste: PASS``)
   * - damaged views
     - rejected, as they must be
   * - verdict
     - ``MAKE SIGNOFF: signed off at both levels``
   * - ``signoff run --release``
     - engine ``SIGNOFF PASS ste_engine: 30 passed``; top ``SIGNOFF PASS
       lombok_ste: 31 passed``, each record check comparing the figures with
       the commit's ``runs/signoff.csv`` (19 of 19 at each level); 13:01

Each of the engine's timing views is written in a session with only its own
corner's libraries loaded (``scripts/flow_stage.py``, stage ``abstract``), so
the fast view carries the fast corner's delays: in the working build's views
of the same layout, the clock-to-output of ``ctr_req_first`` at the smallest
load reads 1.030 ns in ``ste_engine_fast.lib`` and 2.308 ns in
``ste_engine_slow.lib``.

The energy probe (``scripts/probe_energy.sh``) is not part of ``make
signoff``; it passed on the same RTL in the working build (README, Status).

Release 1.1 and release 1.2
---------------------------

Release 1.1 is make signoff 4 on commit e829d75; release 1.2 is this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - engine cell area at synthesis, buffers aside
     - 544,053 um2
     - 425,959 um2 (21.7% less)
   * - engine cells at synthesis
     - 42,805
     - 29,631
   * - engine outline
     - 1,535.04 x 1,096.20 um, 1.683 mm2
     - 1,428.96 x 1,020.60 um, 1.458 mm2
   * - top die
     - 8,365,010 um2
     - 7,456,103 um2 (2,917.92 x 2,555.28 um)
   * - engine setup, hold (fast)
     - +0.239 ns, +0.042 ns
     - +0.126 ns, +0.060 ns
   * - top setup, hold (fast)
     - +0.295 ns, +0.088 ns
     - +0.559 ns, +0.086 ns
   * - power on the workload, engine and top
     - 39.1 mW, 188.5 mW
     - 29.1 mW, 148.3 mW
   * - static IR drop, engine + top
     - 0.23% + 0.30% = 0.53%
     - 0.31% + 0.22% = 0.53%
   * - estimate cadence
     - 64 x 3 = 192
     - 64 x 3 = 192

The area by unit before and after each change is in ``area_recovery.rst``.
