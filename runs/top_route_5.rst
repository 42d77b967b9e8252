Top route 5: test_mode buffered, no cloned clock gates
======================================================

Top route 5 is the flow of commit daaf627 with the renaming step of the
routed-parasitics repair added after it, run in the working build from the
floorplan (the stage that first reads ``SKIP_GATE_CLONING``). ``signoff run``
ran on it without ``drc``, ``mutants`` and ``record`` (folder
``build/signoff/lombok_ste.route5``). The DRC run on this layout had not ended
when this record was written.

Changes against top route 4:

- After the tree, ``test_mode`` drives one ``sg13g2_buf_8`` at the south
  channel's mouth, which drives the twelve loads.
- ``SKIP_GATE_CLONING`` is set for every repair of the top. The two clones of
  the link's clock gates that remained come from the tree builder's
  ``-repair_clock_nets``, not from a repair, so the routed-parasitics repair
  gives them flat names (``clone_1_u_link_ingress_g_port_1_u_port_gate_u_cell``).
  Under their old names the view writer's SPEF reader took them for
  hierarchical paths. The repair read its own extraction before the renaming,
  so those two nets had no parasitics in its reading.

.. list-table::
   :header-rows: 1

   * - item
     - top route 4
     - top route 5
   * - setup, func slow
     - +0.348 ns
     - -0.076 ns, 1 endpoint
   * - hold, func slow and fast
     - +0.251 and +0.087 ns
     - +0.250 and +0.082 ns
   * - output hold, shift, on ``bf_ready``
     - -1.763 ns
     - -1.766 ns
   * - slew over 2.507 ns
     - 11 pins, worst 2.815 ns (``test_mode``)
     - 2 pins, worst 2.797 ns (register port)
   * - top's views, ``make views`` and ``make check-views``
     - stop at the slow corner
     - built, and read back with PASS
   * - flat timing, func slow setup and func fast hold
     - +0.345 and +0.016 ns
     - +0.345 and +0.018 ns
   * - flat timing, shift hold
     - -1.573 ns
     - -1.568 ns

::

    FAIL  slack        setup/func/slow_1p08V_125C: -0.075802 ns, u_normalizer/valid_q[9]$_DFFE_PN0P_/Q
                       to u_normalizer/g_split.half_q$_DFFE_PN0P_/D; 1 of 15938 endpoints miss
         3  214.8471    1.1061    1.1384    4.5616 v u_normalizer/valid_q[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         3  202.1287    1.2669    1.2648    9.7885 ^ u_normalizer/_1824_/Y (sg13g2_inv_1)
    OPEN  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst output7647/A 2.797 ns,
                       u_register_file/_125_/Y 2.794 ns

The setup miss and the two slew pins are weak drivers on long nets that the
routed-parasitics repair judged on the nominal extraction (worst setup
+0.57 ns there), while sign-off's slow corner takes max RC, 12% more
capacitance. The next run extracts the repair's parasitics at max RC, as the
views' slow corner does.

In the working build this run also read an LVS error and a levels failure:
the engine's final stage had been written again (same netlist and SPEF), so
its GDS no longer matched the engine sign-off report in the same build. A clean
checkout, as in make signoff 2, has no such mismatch. Power, 31.8 mW, counts
the top's own cells only for that reason.
