Make signoff 2: release 1.0 from a clean checkout
=================================================

``make signoff`` (``scripts/signoff_all.sh``) ran in a fresh clone of commit
a301964 with an empty build folder and no other change during the run, as
``STE_RECORD=lombok_ste make signoff``. The top's figures move with that
commit's flow, so its sign-off ran with ``--record``, and its record check
compared nothing. The engine's record check compared its figures with
``runs/signoff.csv`` and passed. The run's ``runs/signoff.csv`` is the one
committed after it. Commit a301964 is tagged ``v1.0``.

The run took 3 h 3 min: the engine's flow, then the top's flow beside the
engine's sign-off and own checks, then the top's sign-off (54 min of it DRC) and
own checks.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - engine flow to views
     - pass (1,764 s), figures equal to engine route 2's
   * - top flow to GDS
     - pass (5,321 s), top route 4
   * - ``signoff run`` at the engine
     - ``SIGNOFF PASS ste_engine: 29 passed``, setup +0.239 ns, fast hold
       +0.042 ns, record compared
   * - ``signoff run`` at the top
     - ``SIGNOFF FAIL``, 26 passed. Slack failed on the shift-mode output hold
       of ``bf_ready`` (-1.763 ns) and electrical on 11 slew pins (worst
       2.815 ns on ``test_mode``). Drc, record and the same two checks also
       failed on pending rows for setup, capacitance, DRC and record that
       nothing failed any more (DRC clean, setup +0.348 ns, no capacitance
       miss)
   * - scan shift, engine and top, and the failing case
     - pass (4 chains; 20 chains with the engines inside); the broken netlist
       is rejected
   * - four-state simulation and its failing case
     - pass
   * - sum path probe and its failing case
     - pass
   * - flat timing
     - fail: setup +0.345 ns at func slow and hold +0.016 ns at func fast, but
       62 drivers across the engines' pins partly without parasitics at every
       session, and shift hold -1.573 ns on ``bf_ready``
   * - flat timing failing case
     - rejected, as it must be
   * - targets and their failing cases
     - pass: link 1.586 ns of 2.785 ns inside, port flip-flops at 0.452 to
       0.469 ns of insertion, channels 39.84 um, IR drop 0.23% + 0.16% = 0.39%
   * - views, check-views
     - fail: the top's views stop at the slow corner on two cloned clock
       gates (see top route 4)
   * - damaged views
     - rejected, as they must be
   * - verdict
     - ``MAKE SIGNOFF: not signed off``

The release is therefore not signed off. The engine is signed off. The top
fails on the locked limits' gap for shift mode and on slew. Flat timing
failed in this run on its own input: the flow's final netlists drop the
antenna diodes that the SPEFs route through. Commit 629c39e writes the
netlists with them, and on the same layout the check then annotates every
load and fails only on the shift hold. ``signoff run --release`` did not run,
since neither check passed at the top.
