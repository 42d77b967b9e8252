Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: timing budgets, the estimate cadence, the clocks and resets, the
floorplan and the design's own hazards. Each row below is a fault that was
shown with a failing case, the fix that the specification now carries, and the
test or run that covers it. Rows R1 to R8 come from the first review of the
plan, rows S1 to S5 from a second review, and rows P1 onwards from the review of
the specification while it was written. Rows T1 to T5 come from the review of
the sum path after trial placement of the top, which replaced the whole-kernel
queues by a beat-by-beat merge. Rows U1 to U3 come from the review of the
reference-energy change of release 1.2, which moved the squares out of the
lanes. Rows V1 to V4 come from the review of the speed grade of release 1.3,
which runs four lanes an engine.

Test names are runs of the top-level testbench (``+test=NAME``), which signoff's
bench check executes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 6 lanes the four engines end a pass within 3 cycles of each other, so
       four estimates reach the divide together and none for the next 28
       cycles. A divide with no queue overwrites three of them or stalls the
       normalizer, and the cadence is lost.
     - medium
     - A queue of four estimates ahead of a divide that takes a new estimate
       every 7 cycles or less.
     - ``workload`` (``estimate_interval`` at 192/N), ``model/cadence.py`` at
       6 lanes
   * - R2
     - The first tracking frame reads a center that an earlier ensemble, a
       pending write or power-up left in the table, and the window lands up to
       127 samples off.
     - high
     - The first tracking frame of an ensemble uses a center of 0 and does not
       read the table. The table is never cleared.
     - ``ensembles``, ``resets`` (table in an arbitrary state)
   * - R3
     - A core reset at beat 100 of line 16 of a reference frame: the next
       frame-0 beat is taken as the start of a reference frame and 20 of 32 lines
       are correlated against a shifted reference, with no flag.
     - high
     - After a core reset the ingress seeks, with ``bf_ready`` high, until a beat
       of tag 0 and line 0 follows a beat of another tag.
     - ``core_reset_ref``, ``core_reset_track``
   * - R4
     - A kernel with ``Et`` = 0 has all ``rho`` at 0, the tie rule picks the
       lowest lag, and the center falls 6 samples a frame to -128.
     - medium
     - An estimate with ``Et`` = 0, every ``Er(d)`` = 0 or a peak ``rho`` that is
       not positive is invalid and keeps its center. Ties go to the lag nearest
       the center.
     - ``blanked``
   * - R5
     - ``hresetn`` falls just before the ``clk`` edge that captures a control
       transfer, and the core keeps a mixed control set. A core reset during a
       status transfer does the same to the fabric's copy.
     - medium
     - Each direction sends from a holding copy with no reset, loaded only
       while no transfer is in flight.
     - ``resets``
   * - R6
     - Registering ``scan_en`` at the top and in the engine delays it by two
       edges, and capture and unload are lost. A registered ``rst_n`` defeats the
       test-mode bypass.
     - low
     - Test ports and ``rst_n`` are buffered only at the engine boundary. The
       engine synchronizes ``rst_n`` itself.
     - scan shift simulation through every chain (``scan-shift-top`` passes
       on all 20 chains of top route 3)
   * - R7
     - Metal1 rails and TopMetal2 straps are both horizontal, so a TopMetal2
       grid alone meets one rail in ten, and the table's supply pins are
       vertical Metal4 stripes.
     - low
     - TopMetal1 straps over the spine and Metal5 straps across the table, both
       joined to the TopMetal2 grid.
     - signoff grid and ir at the top (both pass on top route 3, 0.16% drop)
   * - R8
     - 88 register-port, clock and reset pins enter through a channel of at most
       40 um, and Metal2 alone gives 83 positions.
     - low
     - North pins on Metal2 and Metal4.
     - floorplan check in CI, top placement
   * - S1
     - An invalid estimate in the first tracking frame writes nothing, so the
       table still holds the center (say 40) from an earlier ensemble. The
       second tracking frame searches lags 34 to 45 and can report a false
       valid peak.
     - high
     - Every estimate writes its new center. An invalid one writes the center
       that its search used, which is 0 in the first tracking frame.
     - ``blanked`` (line 5 kernel 7 silent in the first tracking frame after an
       ensemble that left -5 there; a stale read changes the next frame's word)
   * - S2
     - A core reset alone clears the core's copy of ``ENABLE``. The resent
       control set then looks like a rising enable and starts an ensemble at
       sample 200 of a reference frame.
     - high
     - A start request travels in the control set. Only a write that changes
       ``ENABLE`` from 0 to 1 sets it, and only it arms the ingress. A core
       reset with ``ENABLE`` at 1 makes the ingress seek.
     - ``core_reset_ref``, ``core_reset_track``, ``registers``
   * - S3
     - A fabric reset in mid-line leaves a kernel waiting for samples in each
       engine. The next reference frame is never accepted and ``bf_ready`` stays
       low.
     - high
     - A disable keeps ``bf_ready`` high and discards beats, and clears the
       engines through ``ctl_clear`` and the top's core logic before a new
       start. A tag error does the same.
     - ``fabric_reset``, ``tags``
   * - S4
     - An AHB write issued in the first ``hclk`` cycle after ``hresetn`` rises
       completes with OKAY against a register file that is still in reset, and
       is lost.
     - medium
     - ``hreadyout`` is low from reset assertion until the register file leaves
       reset, and the interconnect routes it to ``hready`` during that time.
     - ``resets``, ``registers``
   * - S5
     - ``hresetn`` clears the request while the core's synchronizer has
       already seen it. The fabric looks idle, reloads its holding copy and
       changes it while the core captures.
     - medium
     - The holding copy loads only out of reset, with the request low and the
       synchronized acknowledge low. The acknowledge synchronizer resets to 1.
       Each minimum reset length exceeds the other side's synchronizer, capture
       and acknowledge time.
     - ``resets``
   * - P1
     - A tag error in mid-line leaves a partial kernel in an engine, as in S3.
     - high
     - A tag error clears the engines and the top's core logic and makes the
       ingress seek.
     - ``tags``
   * - P2
     - Measured at the result port, the interval between one engine's estimates
       includes the arbitration order of each burst of four, which can differ
       between the first and the last burst and move the mean above 192/N.
     - low
     - ``estimate_interval`` sums the spans of all four engines over the sum of
       their interval counts, so the arbitration offsets cancel.
     - ``workload``
   * - P3
     - A divide refinement can exceed 1/2 sample by one step of its own error,
       and the displacement then crosses into the next whole sample.
     - low
     - ``q`` is clamped to -32 to 32.
     - ``model/test_model.py`` only: no case of the bench drives the divide
       into the clamp, and a search of 300,000 triples found none that does
   * - P4
     - Results held off at the result port stall the fit. If the table write
       were made after the result left, a later frame could read the center
       before it is written.
     - medium
     - A result and its table write leave the fit together, and the engines
       stall behind a full pipeline.
     - ``hold_results`` shows the stall reaching ``bf_ready`` with no word lost,
       in a single tracking frame, so no later frame reads a center written
       under the stall. The ordering itself rests on the argument in the
       specification (Prior table).
   * - T1
     - At trial placement the sum arbiter held nine 149-bit beats for each
       engine, about 5,400 flip-flops, so that the normalizer could take one
       kernel at a time. Its output multiplexer was the worst path (-4.01 ns,
       37 endpoints), the spine stood at about 70% utilization and 38% of the
       global placement tiles were over capacity.
     - high
     - The engines' sum streams are merged beat by beat in registered stages
       that follow the floorplan. The top keeps each engine's context (``Et``
       and a partial kernel) instead of its data, and a clear empties it with
       the engines. The normalizer pipes follow LANES.
     - ``workload`` (``estimate_interval`` at 192/N over two tracking frames of
       32 lines with ``bf_valid`` high), ``sum_path`` (a disable while all four
       engines hold a partial kernel at the top, as the probe of T2 confirms,
       then a new ensemble checked against the model), top placement 4 (+1.45 ns
       against the -0.43 ns target, no global-route overflow) and its cell
       counts by unit (47,628 to 35,984 at the top).
   * - T2
     - At 3 lanes with the engines in phase, the first beats of engines 0 and 1
       reach the single normalizer pipe two cycles apart. An ``Et`` reciprocal
       square root that shares one multiplier between its steps never forms
       engine 1's first product, and every ``rho`` of that kernel is scaled
       wrongly with no flag.
     - high
     - The ``Et`` reciprocal square root has its own multipliers and takes a
       first beat every cycle.
     - ``sum_path`` (every result checked against the model), ``workload``. The
       run restarts the engines from the link once per four hops, with the
       restarting beats one cycle apart in every second segment and 1 to 30
       cycles apart in the others. The engines restart in link order, so first
       beats meet on consecutive cycles as engine 0 then 1, 1 then 2 and 2 then
       3. ``scripts/probe_sum_path.sh`` counts at the engines' ports the kernels
       whose four first beats fall on four consecutive cycles, and fails on
       none.
   * - T3
     - With one register at each merge level, a stall from the peak unit runs
       through the normalizer's advance, the center merge, 0.8 mm of spine and
       the column merge into ``sum_ready`` in one cycle. A shorter form of this
       path missed by 1.58 ns at top placement 2.
     - medium
     - Each merge level is a two-entry stage with a registered ready.
     - ``hold_results`` (the stall from the result port reaches ``bf_ready``, and
       no word is lost), top placement 4 (+1.45 ns; the worst path is in the
       fit's divide).
   * - T4
     - The plan's top size had no margin. 44,175 cells at trial, less one
       normalizer pipe (about 6,800) and the queues (about 5,000), plus merge
       stages, contexts and the fix of T2 (about 2,100), gives about 34,000
       cells, not 30,000.
     - medium
     - The planned top size is about 34,000 cells, to be replaced by the figure
       of a synthesis of the changed RTL.
     - size check at the top (35,979 cells in synthesis, 34,037 logic, top
       route 3 sign-off) and cell counts by unit in ``runs/top_place_4.rst``
   * - T5
     - One engine's ``rho`` at positions 0 to 5 is 0.50, 0.10, 0.10, 0.30, 0.90,
       0.40. Position 4 becomes the peak in the beat after ``rho(3)`` arrived, and
       a last-``rho`` register shared by the engines holds another engine's value
       by then (say 0.80). The fit gives ``q`` = -21 instead of +3, with no flag.
     - low
     - Each engine's partial kernel keeps its own last ``rho``.
     - ``sum_path`` on the case of that name, in which 1,022 and then 1,021 of the
       1,024 peaks of a tracking frame are interior and on even positions (2, 4,
       8 and 10, then 4 and 8), so their left neighbour comes from the previous
       beat. The probe counts those whose peak beat follows another engine's
       beat, and fails on none. ``model/test_model.py`` holds the example above.
   * - U1
     - At 3 lanes, in cycles 0 to 15 of pass 0 the taps carry the 32 reference
       samples of the full sum ``Er(c - 6)`` and the kernel's 32 tracking
       samples for ``Et``, 64 squares in 16 cycles. With two squarers ``Et`` is
       still missing at the end of pass 0, where the sum output stores it for
       the kernel's first pair, and holding that pair back stalls pass 2
       against the sum output's eight entries.
     - high
     - Two squarers for each full sum during pass 0, both sums complete at the
       end of pass cycle 16 (specification, section Reference energy).
     - every run of the locked bench on the RTL, the cadence at 64 x 3 in
       ``workload``; the gate-level runs of sign-off on both netlists
   * - U2
     - At 3 lanes, kernel ``k``'s last pass ends in cycle ``T``, its entering
       samples pass the taps in ``T`` only, and kernel ``k + 1``'s pass 0 holds
       the full-sum squarers from ``T + 2``. With the squarers shared, one
       square waits until ``T + 18``, after the sum output has taken the pass.
       Squaring straight off the taps would also put the window multiplexer,
       the tap wire and a squarer in one cycle.
     - high
     - The unit registers its own taps beside the window, keeps the entering
       and leaving samples, squares the leaving ones from pass cycle 8 and
       walks one lag a cycle from ``T + 2`` on a fifth squarer of its own, so
       that the next pass 0 keeps its four. The walk squares and adds in
       separate stages, and the sum output counts a pass at ``T + 3 + N``.
       The cycle table for 3, 4 and 6 lanes is in the specification.
     - ``workload`` and ``stalls`` (back-to-back kernels and line changes at
       the cadence), the extremes bench's runs (below), engine placement r12b
   * - U3
     - The 20% area target has little margin from the squares alone: eight
       squares (10,984 cells) and the lanes' energy paths go, but two full
       sums, four or five squarers and the recurrence come in, about 14% of the
       standard-cell area by the plan's estimate.
     - medium
     - The unit was synthesized with release 1.1's lanes less their energy
       paths (87,222 um2, 7,582 cells), and the lanes' accumulator and product
       trees were measured as steps of their own for the rest of the saving.
     - area by unit at synthesis after each step, ``runs/area_recovery.rst``:
       543,837 um2 in release 1.1, 446,195 with the squares shared, 425,873 in
       the release
   * - V1
     - Kernel ``k``'s last pass ends in cycle ``T`` and kernel ``k + 1``'s pass
       0 starts in ``T + 1``. Four squarers are busy in every cycle of pass 0,
       while the walk must square the entering samples of window positions 8
       to 11 in ``T + 2`` to ``T + 5``, and the sum output writes the first of
       those energies in ``T + 4``. With four squarers that ``Er`` is late or
       pass 0 is held, and the 48-cycle cadence is lost.
     - low
     - Five squarers at every lane count, four for the full sums of pass 0
       and one for the previous pass's walk, as the specification and the RTL
       already have.
     - ``workload`` at 4 lanes with ``estimate_interval`` 48.000 and no cycle
       of ``bf_valid`` low, on the RTL and, at sign-off, on both final
       netlists; the back-to-back line changes of the locked runs, which the
       energy probe counts
   * - V2
     - The planned 34,000 cells at the top came from release 1.0's trial less
       one normalizer pipe, and the second pipe at 4 lanes adds it back.
     - low
     - The planned top size at 4 lanes is that of its synthesis, 42,570 cells
       (specification, section Budgets).
     - synthesis of both levels at 4 lanes by unit in
       ``runs/trial_synthesis.rst``; the size check at both levels
   * - V3
     - The cadence model counted a pass three cycles after its end at every
       lane count, while the RTL counts it ``N + 3`` cycles after, seven at 4
       lanes, so the model showed the sum output more slack than the design
       has.
     - low
     - The cadence model counts a pass ``N + 3`` cycles after its end.
     - ``make cadence-compare``, which compares the model with the RTL's pass
       timing at 3 and 4 lanes, and ``make cadence-compare-failure``
   * - V4
     - 256 kernels at 48 cycles are exactly 12,288 cycles, so a single stall
       cycle per engine in the workload gives 48.004 and misses the tracking
       frame.
     - low
     - None in the design, since the requirement is exact. A stall seen in the
       workload is traced to its cause.
     - ``workload``'s ``estimate_interval`` and ``bf_valid`` count on the RTL
       and both final netlists, and the goal ``tracking_frame_cycles`` at
       both levels
