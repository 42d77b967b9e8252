Top routes 6 and 7, and make signoff 3
======================================

Top route 5 (``runs/top_route_5.rst``) left three timing items at the top:
setup -0.076 ns on one normalizer path, two slew pins, and the shift-mode
output hold of ``bf_ready`` (-1.766 ns). Top route 6 is commit 6d508a4, run
in the working build from synthesis and again from a clean clone in make
signoff 3. Top route 7 is commit 57f09b4, run in the working build from the
routed-parasitics repair; make signoff 4 (``runs/make_signoff_4.rst``) runs
the same flow from a clean clone.

Diagnosis
---------

Setup and slew. On top route 5's final layout, one STA session with the
flow's own extraction read +0.58 ns of setup; with sign-off's slow
extraction (the same rules, capacitance times 1.12) it read -0.08 ns on
``u_normalizer/valid_q[9]`` to ``g_split.half_q``, whose drivers are 1x cells
driving 150 to 215 fF. The repair before the filler cells judged on the
nominal extraction, so it left that path alone. It then routed every net
again from a new global route, and the same path read +0.28 ns at max RC
before that route and -0.08 ns after it (``valid_q[9]``'s net went from 193
to 215 fF at max RC). The slew pin at the register port grew the same way
(1.78 ns before, 2.80 ns after).

Shift-mode output hold. The locked limits give the link's budget against the
clk pin in mode func only, and a project entry that sets ``against`` is
rejected by the lock check (``signoff run --only lock``: "1 files that are
not locked set timing.port.against, which moves the locked budgets"). In mode
shift ``bf_ready`` is therefore held to the mean clock arrival, while its
port flip-flop takes the early branch that the func budget needs, and the
output changed 1.76 ns before that arrival.

Setup on top route 6. Sign-off read -0.003 ns on
``u_link_ingress/u_skid/read_index[0]`` to ``u_link_ingress/stage_ref``. The
path runs through 46 ``rebuffer`` cells in series, about 5 ns at the slow
corner, which the tree stage's setup repair had strung between
``u_link_ingress/_269_`` and ``stage_ref`` (none in ``3_place.odb``, 97
rebuffer cells in ``4_cts.odb``). The same endpoint's hold slack was +2.28 ns
at the fast corner, so the chain was no hold repair.

Antenna on top route 6. One net, ``u_link_ingress/net9626`` at
``g_port[1].port_data[24]`` (Metal3, ratio 322.72 against 200), broke the
antenna rule in make signoff 3. The routed repair's loop inserted a diode on
it in two rounds and ended without a check after its last detailed route;
``check_antennas`` on that run's ``5_route.odb`` finds the same net. On top
route 7 no net breaks the rule, but the loop is unchanged (listed in the
README as a weakness).

Fixes
-----

- 6d508a4, RTL after freeze, from the report above: ``test_mode`` holds
  ``bf_ready`` low, the handshake's inactive value, so that the beamformer
  sees no handshake while the chains shift. The port flip-flop is now
  ``bf_ready_port``; the tree stage's link branch names it. The ``blanked``
  bench run checks that ``bf_ready`` falls in test mode and returns after it;
  with the gate removed that run fails ("bf_ready is high in test mode").
- 6d508a4, routed repair: extraction as sign-off's (the technology LEF's cut
  resistances, capacitance scaled by 1.12 for the slow corner and 0.88 for
  the fast one), incremental global routing so that untouched nets keep
  their global routes, and the ports' nets, where no row lies, left to the
  repairs as routed (``DPL-0036`` on two ``scan_in`` repeaters otherwise).
- 57f09b4, routed repair: every chain of four or more repair buffers that
  each drive only the next is removed before the repairs (two chains, 46 and
  4 cells), and the cells on the joined nets are moved and put back once
  incremental global routing watches, so that the joined nets get global
  routes of their own (removed under incremental routing, ``GRT-0703``).

Results
-------

Make signoff 3 ran ``STE_RECORD=lombok_ste make signoff`` in a fresh clone of
6d508a4 (build folder empty at the start). Its ``signoff/pending`` still held
the rows of top route 5, so three checks also failed on rows under which
nothing failed any more. Top route 7 ran in the working build, with
``signoff run --only`` corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, structure, equiv, antenna, routing and placement
(``build/signoff/lombok_ste.route7``), and ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - item
     - top route 5
     - top route 6 (make signoff 3)
     - top route 7 (working build)
   * - setup, func slow
     - -0.076 ns
     - -0.003 ns, 1 endpoint (rebuffer chain)
     - +0.295 ns
   * - hold, fast (func and shift)
     - +0.082 ns
     - +0.093 ns
     - +0.088 ns
   * - shift output hold on ``bf_ready``
     - -1.766 ns
     - none: constant in mode shift
     - none: constant in mode shift
   * - slew over the limit
     - 2 pins, worst 2.797 ns
     - none
     - none
   * - antenna
     - not run
     - 1 net (ratio 322.72)
     - clean
   * - flat timing, func slow setup
     - +0.345 ns
     - -0.042 ns (the same chain)
     - +0.345 ns
   * - flat timing, fast hold (func and shift)
     - +0.018 ns; shift -1.568 ns
     - +0.015 ns
     - +0.015 ns
   * - DRC and LVS in the kit's decks
     - DRC not ended
     - clean (DRC 2,686 s)
     - not run
   * - link inside the block
     - 1.586 ns of 2.785 ns
     - 1.710 ns at ``bf_ready`` (the gate), 48 port flip-flops
     - not run

Make signoff 3 also gave: engine ``SIGNOFF PASS`` (29 passed, setup
+0.239 ns, fast hold +0.042 ns, record compared); at the top clock slew
122.4 ps, port skew 0.161 ns, IR drop 0.30% (sum 0.53%), 188.5 mW with the
engines, mutants 90% and 100% (survivors 18, 23 and 24, the ones that
``runs/mutants.rst`` argues), bench, coverage (100% lines and branches),
gate-level simulation, equivalence, the RTL comparison, scan shift, views and
their read-back all passing.

Tool lines (make signoff 3)::

    FAIL  antenna      0 of 1 items passed, 53 s
            fail nets: 1 nets break an antenna rule: u_link_ingress/net9626 on Metal3 at
            u_link_ingress/g_port[1].port_data[24]$_DFF_P_/D (ratio 322.72, at most 200.00)
    FAIL  slack        38 of 40 items passed, 100 s
            fail setup/func/slow_1p08V_125C: -0.002927 ns (at least 0),
            u_link_ingress/u_skid/read_index[0]$_DFFE_PN0P_/Q to u_link_ingress/stage_ref$_DFF_P_/D
    PASS  drc          3 of 3 items passed, 2686 s
    SIGNOFF FAIL lombok_ste (not signed off): 26 passed; failed: antenna, slack, electrical, record

Tool lines (top route 7, working build)::

    PASS  antenna      1 of 1 items passed, 18 s
    PASS  electrical   19 of 19 items passed, 111 s
    PASS  slack        39 of 39 items passed, 112 s
    figures: ... setup_slack_ns=0.29483 hold_slack_ns=0.087849 ...
    FLAT TIMING PASS func slow: setup 0.345 ns (TNS 0.000 ns), hold 0.164 ns
    FLAT TIMING PASS shift fast: setup 7.111 ns (TNS 0.000 ns), hold 0.015 ns
