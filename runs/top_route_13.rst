Engine route r14a and top routes 13 and 14: release 1.4
=======================================================

Release 1.4 changes the status counters' RTL and times every path across the
engine's pins at corner parasitics. The runs below are the working build's,
at 8 threads, from an empty build folder on a new machine.

What changed
------------

- RTL (commit cdce219). ``ste_core_control`` counted tag errors and frames
  from registered copies of ``tag_error`` and ``frame_done``, one cycle after
  the link ingress acted on them. A status copy loaded in that cycle held the
  ingress seeking after a tag error with the count still at 0. The locked
  bench's run ``status_coherent`` failed on that RTL in Icarus (20 failed
  checks, the first in trial 1 with STATUS 0x00000006) and passes with the
  counts taken from the events themselves. Sign-off's design check passes
  twelve bench runs at most, so ``status_coherent`` took the place of
  ``sum_path`` in ``design.json``. ``sum_path`` became an extra bench of the
  same testbench for coverage and mutants, and ``probe-sum-path`` judges it
  in CI and in ``make signoff`` (commit 7b6d4bf).
- Engine timing models (commit 33fea47). The engine's abstract stage wrote
  ``ste_engine_slow.lib`` and ``ste_engine_fast.lib`` from the flow's one
  nominal extraction without the technology LEF's via resistances. Now each
  corner is extracted in a session of its own, with the LEF's cut
  resistances and capacitance times 1.12 (slow) or 0.88 (fast), as the
  hand-off views are. On engine route r14a, the fast model's clock-to-output
  arc of ``sum_cross1[3]`` at its smallest load reads 0.966 ns, against
  0.981 ns in a model written the old way from the same database (a session
  of its own in the working build): 15 ps shorter, which is the direction
  that hides hold misses at the top.
- Flat timing (commits 33fea47 and b943726). It read each level's nominal
  ``6_final.spef`` at both corners. Now it reads each level's parasitics of
  the session's corner from that level's sign-off run: max RC at slow, min RC
  at fast. It also read the standard cells' Liberty from the kit's
  ``libs.ref`` (revision 0.1.4), while the flow and sign-off read the flow
  platform's copy (revision 0.1.3). It now reads the platform's (see below).
- Top's routed repair (commit b943726). It now splits a clock net whose
  register pins break the clock slew limit (see top route 13).

Engine route r14a
-----------------

``make engine-abstract`` on commit cdce219, whose engine RTL and flow are
release 1.3's, and then the abstract stage of commit 33fea47.
``signoff run signoff/ste_engine.toml --record`` (``build/signoff/ste_engine``)
gave ``SIGNOFF PASS ste_engine: 29 passed`` with the same 18 figures as
engine route r13f, so ``runs/signoff.csv`` did not change: setup +0.110 ns
(``u_sequencer/load_select_q[2]`` to the window's
``g_row[1].g_entry[4].shifted[1]``), hold +0.144 ns at fast, 34.49 mW, IR
drop 0.18%, clock slew 102.6 ps, port skew 0.193 ns. The abstract stage wrote
the three models and their SPEF files: 234 drivers without parasitics, none
of them loaded, and 217 output pins set to 0 pF.

``make views-engine check-views-engine`` on the same database passed. The
hand-off models and the flow's models now come from the same extraction, but
they still differ by up to about 38 ps in clock-to-output at fast
(``ctr_req_first``: 1.333 ns against 1.295 ns at the smallest load). The
hand-off writer sources the constraints with the tree marked built and
``scan_en`` free. The abstract stage reads them with ``read_sdc`` and
``scan_en`` at 0. The cause was not traced further. Both sets are written
from the same SDC files, and flat timing, which reads neither, passes.

Top route 13
------------

``make top-final`` on commit 33fea47 (floorplan to GDS, 8 threads): hold
repair inserted 1,229 buffers at the tree stage, 152 at global route and 118
in the routed repair, which read -0.01 ns of hold before it. Detailed routing
took 3,464 s.

``signoff run --record --only project,function,logic,layout,timing`` failed one check,
clocks::

    fail slew/func/typ_1p20V_25C: 159.17 ps (at most 150), u_status_sync/request_seen_q$_DFF_PN0_/CLK; 3 of 8305 pins over

The three pins (``u_status_sync/request_seen_q``,
``u_status_sync/u_core_active_sync/meta_q`` and ``u_register_file/read_q``)
sit at the far end of the leaf net ``clknet_2_0__leaf_hclk_regs``: five
register pins spread over 450 um, with 0.204 pF of wire. An OpenSTA session
on sign-off's parasitics read them at 0.200 ns at slow (0.159 ns at typical),
and the next pin of the design at 0.178 ns (0.144 ns). The routed repair now
gives each leaf net with register clock pins over 0.185 ns at slow a
sg13g2_buf_16 for those pins, halfway between the driver and them.

Flat timing of top route 13 on sign-off's parasitics, with the kit's Liberty
revision 0.1.4, gave::

    FLAT TIMING FAIL func slow: setup -0.055 ns (TNS -0.201 ns), hold 0.226 ns ...
    FLAT TIMING PASS func fast: setup 1.979 ns (TNS 0.000 ns), hold 0.022 ns ...

The four failing endpoints lie inside the engines, one in each copy:
``u_engine1/u_sequencer/load_select_q[2]`` to
``u_engine1/u_window/g_row[1].g_entry[4].shifted[1]`` and the same in
the other three copies. The engine's own sign-off reads this path at +0.110 ns
on revision 0.1.3. The same flat session with the platform's revision 0.1.3
read func slow setup +0.113 ns and func fast hold +0.081 ns. Flat timing now
reads the cells that sign-off reads. The miss on the kit's later revision is
listed as open in the README.

Top route 14
------------

``make top-final`` on commit b943726 reran the routed repair and the final
stage from top route 13's detailed route. The repair inserted
``clkbuf_slew_015120`` at (1521.3, 1280.8) for the three pins above, then
read the same -0.01 ns of hold and inserted 118 hold buffers. The stage took
2,680 s with its antenna rounds (no antenna violation after the last route).

``signoff run signoff/lombok_ste.toml -j 8 --record --only
project,function,logic,layout,timing`` (``build/signoff/lombok_ste``, commit
b943726, 28 passed, decks not run)::

    SIGNOFF PARTIAL lombok_ste (not signed off): 28 passed; not applicable: frozen, rebuilt, faults, record; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - figure
     - top route 12 (release 1.3)
     - top route 14
   * - engine models
     - nominal extraction
     - corner extraction
   * - die
     - 2,991.84 x 2,668.68 um, 7,984,264 um2
     - 2,991.84 x 2,664.90 um, 7,972,954 um2
   * - cells at synthesis
     - 44,933
     - 44,545
   * - setup, func slow
     - +0.325 ns
     - +0.458 ns (``scan_in[3]`` to ``u_engine0/scan_in[3]``)
   * - hold, fast, both modes
     - +0.075 ns
     - +0.094 ns (``u_column_merge1`` capture to its row buffer)
   * - clock slew at typical
     - 142.8 ps
     - 147.65 ps (``u_normalizer/g_pipe[0].g_high[5].high_q[15]``)
   * - port skew, clk and hclk
     - 0.215 ns, 0.170 ns
     - 0.197 ns, 0.110 ns
   * - power, workload
     - 175.2 mW
     - 174.8 mW
   * - static IR drop
     - 0.39%
     - 0.12% (VSS; VDD 0.06%)
   * - flat timing, func slow setup
     - +0.399 ns (nominal RC, Liberty 0.1.4)
     - +0.113 ns (max RC, Liberty 0.1.3)
   * - flat timing, func fast hold
     - +0.022 ns (nominal RC, Liberty 0.1.4)
     - +0.076 ns (min RC, Liberty 0.1.3)

``make flat-timing`` on top route 14 and engine route r14a::

    FLAT TIMING PASS func slow: setup 0.113 ns (TNS 0.000 ns), hold 0.294 ns (TNS 0.000 ns), 4 engine copies, 0 drivers without parasitics, 0 across engine pins partly without, 0 partly without in all
    FLAT TIMING PASS func fast: setup 1.987 ns (TNS 0.000 ns), hold 0.076 ns (TNS 0.000 ns), 4 engine copies, 0 drivers without parasitics, 0 across engine pins partly without, 0 partly without in all
    FLAT TIMING PASS shift slow: setup 6.231 ns (TNS 0.000 ns), hold 0.294 ns (TNS 0.000 ns), 4 engine copies, 0 drivers without parasitics, 0 across engine pins partly without, 0 partly without in all
    FLAT TIMING PASS shift fast: setup 7.758 ns (TNS 0.000 ns), hold 0.076 ns (TNS 0.000 ns), 4 engine copies, 0 drivers without parasitics, 0 across engine pins partly without, 0 partly without in all

``make flat-timing-failure`` rejected both bad inputs: the half-period setup
uncertainty (func slow setup -3.977 ns) and the flow's netlists without
diodes (82 nets across engine pins partly without parasitics).

``make check-targets``::

    TARGET PASS link budget: worst 2.008 ns inside at bf_ready (clock 1.290 + clock to port 0.718 ns), at most 2.785 ns (3.045 ns inside less 0.26 ns uncertainty); 47 port paths, insertion delay 0.520 to 0.575 ns, skew 0.056 ns over 48 port flops
    TARGET PASS static IR drop of both levels: 0.30%, at most 3%
    CHECK TARGETS PASS: 7 passed, 0 failed

The top's sign-off hold at fast (+0.094 ns) and flat timing's (+0.076 ns) now
time the engine side of a crossing path from the same kind of parasitics.
The remaining difference comes from the engine's timing model against its
netlist. The top's worst hold path lies in the top itself. Its worst setup path
at func slow ends at an engine's scan input.

The layout picture ``lombok_ste_route.png`` is top route 14
(``make pictures``).

Full sign-off and own checks in the working build
-------------------------------------------------

On commit cd0c2ef, which holds the record above, ``signoff run`` ran in full
at each level of the working build, without ``--record``, in folders of
their own (``build/signoff/ste_engine.full``, ``-j 4``, and
``build/signoff/lombok_ste.full``, ``-j 8``, whose DRC took 6,201 s). Both
record checks compared 20 of 20 figures::

    SIGNOFF PASS ste_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lombok_ste: 31 passed; not applicable: frozen, rebuilt, faults

Every own check of ``make signoff`` passed on the working build, each
failing case rejected as it must be: ``scan-shift-engine`` and
``scan-shift-top`` (``SCAN SHIFT PASS``), ``scan-shift-failure``,
``fourstate`` and ``fourstate-failure``, ``probe-sum-path`` (``PROBE PASS``)
and ``probe-sum-path-failure``, ``antenna-check-failure``,
``check-targets`` and ``check-targets-failure``, ``flat-timing`` and
``flat-timing-failure``, ``views``, ``check-views`` and
``check-views-failure``.

CI (``.ci/run`` on a clean clone of commit cd0c2ef with an empty HOME, which
now includes the sum path probe) passed in 2,045 s, while other runs shared
the machine.

``make signoff`` from a clean clone of commit cd0c2ef started at 15:26 and
was stopped during the engine's placement, so that the working build's full
sign-off could have the machine: with the top's flow at 1 h 53 min on this
machine, the clean run needs about four hours. Release 1.4 is therefore not
tagged.
