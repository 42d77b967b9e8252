make signoff 1: both levels from a clean checkout
=================================================

``make signoff`` (``scripts/signoff_all.sh``) ran in a fresh clone with an
empty build folder, started at commit 5f090e9 and brought to later commits by
``git pull`` while it ran: to 7097f5f and 5cf1f95 during the engine's routing,
whose inputs those commits do not change, and to d2b426c before the sign-off
steps. The top's flow therefore ran the flow of 5cf1f95, which is that of top
route 2, and the sign-off steps the configuration and bench of d2b426c. The
step summary is in the clone's ``build/signoff_all/summary.txt``.

A process kill aimed at another run of the top's flow on the same machine
stopped this run's top in its final stage, after ``6_final.odb``, ``.v``,
``.def`` and ``.spef`` were written and before the GDS. Everything that needs
the top's GDS (its DRC, LVS and views) could not run, and the levels check
failed because the engine's report in the same run was not a pass.

Results:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - engine flow to views
     - done (detailed route 1,160 s)
   * - top flow
     - stopped in the final stage, no GDS
   * - ``signoff run`` at the engine
     - 28 passed; failed: record (no row in ``runs/signoff.csv`` at d2b426c).
       Every figure equals engine route 2's in the main build (setup +0.23895,
       hold +0.041961, 42,805 cells, 39.097 mW)
   * - ``signoff run`` at the top
     - 22 passed; failed: drc and lvs (no GDS), slack, clocks, electrical,
       sdc, levels, record. Setup -0.36711 ns, fast hold -0.009195 ns and
       clock slew 192.97 ps equal top route 2's
   * - scan shift, engine and top
     - SCAN SHIFT PASS (4 chains; 20 chains with the engines inside)
   * - scan shift failing case
     - rejected, as it must be
   * - four-state simulation and its failing case
     - pass, and fails without a reset as it must
   * - sum path probe
     - PROBE PASS
   * - sum path probe failing case
     - rejected, as it must be
   * - flat timing and its failing case
     - fail: at d2b426c the script stopped on the unread input port
       ``hsize[2]`` (fixed in 020df9d; on top route 3 in the main build the
       check runs and its failing case is rejected with setup -4.127 ns)
   * - targets (utilization, channels, link, IR drop)
     - pass
   * - views, check-views
     - fail: the top has no GDS; the damaged views are rejected
   * - verdict
     - ``MAKE SIGNOFF: not signed off``

The run shows that a clean checkout rebuilds both levels with the same
figures as the working build at the same thread count, and that the engine's
sign-off repeats. It is not a complete run of ``make signoff``: the next one
starts from a clean clone of one commit and runs to its end with no other run
of the flow on the machine.
