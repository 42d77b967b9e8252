Top routes 10 to 12: the top of release 1.3
============================================

Each run is the top's flow (``make top-final``, 8 threads, working build) on
the engine views of the engine route named below, then ``signoff run
signoff/lombok_ste.toml``. The top's floorplan, flow and routed repair are
release 1.2's; only the engine and its views changed.

.. list-table::
   :header-rows: 1

   * - figure
     - top route 10
     - top route 11
     - top route 12
   * - commit
     - 7657db0
     - f401961
     - 609033a
   * - engine views
     - engine route r13e (finished with r13f's GDS)
     - engine route r13f
     - engine route r13f, output pins without capacitance
   * - die
     - 2,991.84 x 2,668.68 um, 7,984,264 um2
     - the same
     - the same
   * - hold buffers at the tree stage
     - not read
     - 1,115
     - 1,215
   * - sign-off setup, func slow
     - +0.363 ns
     - +0.133 ns
     - +0.325 ns
   * - sign-off hold, fast
     - +0.077 ns
     - +0.089 ns
     - +0.075 ns
   * - flat timing, func fast hold
     - +0.015 ns
     - -0.003 ns
     - +0.022 ns

Top route 10
------------

Top route 10 was called top route r13 in the README of commit f401961. It was
placed and routed on the views of engine route r13e and finished with the GDS
of r13f, whose abstract is the same. Its ``signoff run --record`` (folder
``build/signoff/lombok_ste.s13a``) was stopped in DRC after 90 minutes. Every
other check had ended and passed except LVS, which ended in an error::

    ERROR lvs          11 of 12 items passed, 481 s
            error inside/ste_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The engine's sign-off of that GDS (engine route r13f) had not been read by
then; in top route 11 the same check found it and passed. The README of
commit f401961 said that LVS was still running; it had ended with this error.

Top route 11
------------

Top route 11 is the top's flow of commit f401961 on the views of engine route
r13f. ``signoff run signoff/lombok_ste.toml -j 8 --record --only
project,function,logic,layout,timing`` (folder
``build/signoff/lombok_ste.s13b``, 12 minutes) gave::

    SIGNOFF PARTIAL lombok_ste (not signed off): 28 passed; not applicable: frozen, rebuilt, faults, record; not run: drc, lvs
    slack setup/func/slow_1p08V_125C | 0.13326 ns (at least 0), u_column_merge0/u_merge/out_valid$_DFFE_PN0P_/Q to u_center_merge/out_data[194]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C | 0.08863 ns (at least 0)
    goals tracking_frame_cycles | 12288 (at most 12288)

A second run, ``--only decks`` (folder ``build/signoff/lombok_ste.s13b_decks``),
passed LVS (11 of 11 items, 900 s) and was stopped in DRC once the cause below
was found. ``make check-targets`` passed (link 1.949 ns of 2.785 ns at
``bf_ready``, IR drop 0.18% and 0.23%, 0.41% together), and ``make
flat-timing`` failed at the fast corner::

    FLAT TIMING PASS func slow: setup 0.399 ns (TNS 0.000 ns), hold 0.048 ns (TNS 0.000 ns), ...
    FLAT TIMING FAIL func fast: setup 1.970 ns (TNS 0.000 ns), hold -0.003 ns (TNS -0.003 ns), ...

The failing path runs from ``u_engine1/u_sum_output/sum_cross1[3]$_DFF_P_``
through the engine's port buffer ``output5050`` to
``u_column_merge1/g_engine[0].capture_data[39]$_DFF_P_``. The same path has
+0.098 ns in sign-off's fast timing on the engine's view.

Cause
-----

Sessions of OpenSTA on the routed top, run by hand with sign-off's own fast
parasitics (``parasitics/fast_1p32V_m40C.spef`` of both levels' sign-off
runs), gave these figures for that path:

.. list-table::
   :header-rows: 1

   * - session
     - engine pin to ``sum_cross1[3]``
     - hold slack
   * - top on the engine's fast view as written
     - 1.053 ns, read at 0.083 pF
     - +0.128 ns
   * - top on the same view with output pins at 0 pF
     - 0.941 ns
     - -0.015 ns
   * - flat, both netlists and both SPEF files
     - 0.975 ns (clock pin to port, through the engine's tree)
     - -0.019 ns

``write_timing_model`` gave ``sum_cross1[3]`` a pin capacitance of 0.0769 pF,
and OpenSTA counted it into the load of the top's net (0.083 pF, of which
0.006 pF is the top's wire and the capture flop). The arc's tables are
indexed by the load outside the engine, since the writer characterises the
engine with its own nets inside the arc, so the engine's net was counted
twice. Writing the view again with the SDC's derates removed changed no arc
by more than 0.02 ps, so the derates are not a cause. Over the engine's 217
outputs the capacitance ranged from 0.0005 to 0.111 pF, and every arc out of
the engine read long: optimistic for hold and pessimistic for setup at the
top. Commit 609033a sets every output pin's capacitance to 0 in the flow's
views and in the hand-off views, and ``make check-views`` now rejects a model
whose output pin carries capacitance (``make check-views-failure`` damages a
copy to show it).

Top route 12
------------

Top route 12 is the top's flow of commit 609033a, whose only change is the
views' output pins, so the top was run again from its floorplan on engine
route r13f's layout. The tree stage put in 1,215 hold buffers, 100 more than
in top route 11, on the paths out of the engines that the views no longer
hid. Global route ended with no overflow, detailed route with no violation,
and the routed repair reported::

    eco: removing a chain of 21 repair buffers, u_peak_fit/rebuffer15013 to u_peak_fit/rebuffer14993
    eco: 1460 cells added, resized or moved
    eco: no antenna violation after the last detailed route

``signoff run signoff/lombok_ste.toml -j 8 --record --only
project,function,logic,layout,timing`` (folder ``build/signoff/lombok_ste.s13c``,
7 minutes) gave::

    SIGNOFF PARTIAL lombok_ste (not signed off): 28 passed; not applicable: frozen, rebuilt, faults, record; not run: drc, lvs
    slack setup/func/slow_1p08V_125C | 0.32503 ns (at least 0), u_center_merge/skid_valid$_DFFE_PN0P_/Q to u_column_merge0/u_merge/u_skid_gate/u_cell/GATE
    slack hold/func/slow_1p08V_125C | 0.22678 ns (at least 0), u_engine2/sum_cross1[5] to u_column_merge0/g_engine[1].capture_data[41]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C | 0.075112 ns (at least 0), u_column_merge0/u_merge/skid_data[0]$_DFF_P_/Q to u_column_merge0/u_merge/out_data[0]$_DFF_P_/D
    clocks slew/func/typ_1p20V_25C | 142.75 ps (at most 150)
    clocks port_skew/func/slow_1p08V_125C/clk | 0.21504 ns (at most 0.5)
    ir drop/VDD | 0.38583 % (at most 1.5), 4.63 mV at u_prior_table/delaybuf_167_clk (1534.8, 1269.57)
    power total | 175.2 mW on the run test=workload, mode func, corner typ_1p20V_25C
    goals tracking_frame_cycles | 12288 (at most 12288)
    mutants all | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
    mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Its 18 figures are the top's rows of ``runs/signoff.csv``. The power counts
each engine at the 34.49 mW of its own run. A second run, ``-j 4 --only
decks`` (folder ``build/signoff/lombok_ste.s13c_decks``), passed LVS (11 of
11 items, 474 s), with the engine's sign-off of engine route r13f read for its
inside, and DRC (3 of 3 items, 3,026 s). Between the two runs, every check of
the top passed on top route 12.

The own checks on top route 12 in the working build:

- ``make flat-timing`` passed in all four sessions: func slow setup
  +0.399 ns and hold +0.165 ns, func fast hold +0.022 ns, shift slow setup
  +4.686 ns, shift fast hold +0.022 ns.
- ``check_targets.py`` on the engine's sign-off of r13f and this run passed
  7 of 7: link 1.999 ns inside at ``bf_ready`` of 2.785 ns, IR drop 0.18% in
  the engine and 0.39% at the top, 0.57% together, channels 39.84 um.
- ``scripts/link_hold_cells.py`` counts 342 delay cells behind the link's
  port flip-flops (top route 11: 340).
- ``make scan-shift-top`` passed: all 20 chains, the engines' inside, shift
  their bits back in order.
- ``make views``, ``make check-views`` and ``make check-views-failure``
  passed: both levels' views read back, no output pin of either level's
  models carries capacitance, and each of the four damaged copies of the
  engine's views was rejected with its own complaint, the new one with
  ``FAIL ste_engine_typ.lib: 1 output pins carry capacitance (ctr_req_first
  0.0769 pF)``.
