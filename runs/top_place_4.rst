Top placement 4: beat-by-beat sum merge
=======================================

Run: ``lombok_ste`` from synthesis through global routing (flow stages
``synthesis`` to ``global_route``) at commit 053bd8c, on the engine's
abstract and timing views from engine route 2. Timing was read with
``scripts/sta_stage.tcl`` (``STE_LEVEL=lombok_ste``, ``STE_STAGE`` as given) at
slow_1p08V_125C with the functional constraints, 0.26 ns setup uncertainty and
5% derate, placement parasitics for ``3_place`` and ``4_cts``, global-route
parasitics for ``5_1_grt``, ideal clocks before the tree and propagated after
it.

Cause
-----

Top placement 3 missed by 4.01 ns on the sum arbiter's output multiplexer, and
the arbiter's nine-beat queue per engine made it the largest unit at the top.
The RTL now merges the four sum streams beat by beat through a capture
register and a four-beat buffer per engine beside its pins, a two-entry stage
per column and one in front of the normalizer, and keeps each engine's
normalized ``Et`` and partial kernel instead of whole kernels (specification,
section Sum path). The normalizer has one pipe at 3 lanes.

Cells by unit
-------------

From the flow's synthesis report (``synth_stat.txt``), buffers included, by
``scripts/unit_cells.py``. The column before is the same flow's synthesis of
commit 502234b, the RTL of top placement 3.

.. list-table::
   :header-rows: 1

   * - unit
     - before (502234b)
     - after (053bd8c)
   * - ``u_sum_arbiter``
     - 18,036
     - removed
   * - ``u_column_merge0``, ``u_column_merge1``
     -
     - 5,587 and 5,588
   * - ``u_center_merge``
     -
     - 2,161
   * - ``u_normalizer``
     - 20,219
     - 12,711
   * - ``u_peak_fit``
     - 5,857
     - 6,419
   * - ``u_link_ingress``
     - 967
     - 967
   * - ``u_center_server``
     - 883
     - 885
   * - ``u_result_egress``
     - 848
     - 848
   * - ``u_core_control``
     - 353
     - 353
   * - ``u_status_sync``, ``u_control_sync``, register file, resets, table wrapper
     - 456
     - 456
   * - top level (four engine instances and five cells)
     - 9
     - 9
   * - total
     - 47,628
     - 35,984

Results
-------

The floorplan generator sizes the spine from the new cell area: the die is
3,130.08 by 2,672.46 um with a spine of 457.38 um (597.24 um before), for
613,349 um2 of synthesized cells.

Tool lines::

    3_place   worst slack max 1.45    tns max 0.00
    Startpoint: u_peak_fit/u_queue/read_index[0]$_DFFE_PN0P_
    Endpoint: u_peak_fit/u_divide/seed[12]$_DFF_P_
    [INFO GPL-0042] Number of overflowed tiles: 67745 (42.07%)
    link branch: 48 port flip-flops on 6 leaf buffers
    4_cts     worst slack max 1.36    worst slack min -0.12
    5_1_grt   worst slack max 0.31    worst slack min 0.19
    Metal2   129315   78117   60.41%   0 /  0 /  0
    Metal3   252188  134796   53.45%   0 /  0 /  0
    Metal4   326112   82598   25.33%   0 /  0 /  0
    Metal5   423423  125083   29.54%   0 /  0 /  0
    TopMetal1 54407     665    1.22%   0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS at placement (ns)
     - TNS (ns)
     - global placement overflow
     - global route overflow
   * - top place 2
     - d3a2e0a
     - -2.43
     - -92.41
     - 38.2% of tiles
     - not run
   * - top place 3
     - 6bcf7c5
     - -4.01
     - -259.86
     - not read
     - not run
   * - top place 4
     - 053bd8c
     - +1.45
     - 0.00
     - 42.1% of tiles
     - none on any layer

The placed top meets the target of -0.43 ns with 1.45 ns to spare, and its
worst path is now inside the fit's divide, not in the sum path. The global
placer's overflow estimate (42% of tiles) counts tiles over the engines, where
only TopMetal1 is free for the top, and the global route shows no overflow on
any layer. The global route's setup figure is after the flow's repair, which
aims at 0.35 ns of margin for sign-off's max RC. The hold misses after the tree
(scan inputs of the first flop of a chain, 0.12 ns) are repaired at global
route.

Not run here: detailed routing and sign-off, which follow in the first full
pass of the top.
