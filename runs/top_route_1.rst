Top routes 1 to 3: first full pass of the top
============================================

Top route 1 took ``lombok_ste`` from synthesis through the clock trees,
global and detailed routing, fill and GDS at commit 053bd8c, on the views of
engine route 2 (the flow of top placement 4). ``signoff run`` ran on it with
every check but ``drc`` and ``mutants`` (folder
``build/signoff/lombok_ste.full1``); the mutants ran the same hour on the same
RTL (``build/signoff/lombok_ste.test1``), and DRC was not run on this route. Top route 2 is the same flow at commit 5cf1f95 with the
fixes below, restarted from the clock tree stage, and top route 3 adds the
repairs on the routed parasitics. A route between routes 1 and 2, with the
repair margins but without the clock repeaters, was stopped at global route
and is not recorded.

Top route 1
-----------

The flow's own reading after global route was +0.31 ns of setup and +0.19 ns
of hold, with no overflow. Detailed routing needed several rounds of antenna
repair (72, 11 and 2 violations at global route, then 29, 7 and 2 after
detailed routing) and ended clean. Sign-off read::

    FAIL  slack       setup/func/slow_1p08V_125C: -0.34481 ns, u_column_merge1/g_engine[0].u_buffer/count[0]$_DFF_PN0_/Q
                      to u_column_merge1/u_merge/out_data[172]$_DFF_P_/D; 8 of 15937 endpoints miss
          1  275.3412    2.5548    1.9356   11.0759 v u_column_merge1/u_merge/_1799_/Y (sg13g2_nand2_1)
    FAIL  slack       output_hold/shift/slow_1p08V_125C: -1.7697 ns, u_link_ingress/bf_ready$_DFF_PN0_/Q to bf_ready
    FAIL  electrical  slew: 94 pins over; worst u_center_merge/_2395_/B 3.844 ns (at most 2.507)
                      capacitance: 26 pins over; worst u_link_ingress/stage_valid[3]$_DFF_PN0_/Q 381 fF (at most 300)
                      fanout: clkbuf_1_0_0_u_column_merge1/g_engine[1].capture_clk/X 16 (at most 8)
    FAIL  clocks      slew/func/typ_1p20V_25C: 318.85 ps (at most 150), u_link_ingress/g_port[1].port_ref$_DFF_P_/CLK
    ERROR clocks      [[timing.offset]] u_link_ingress/bf_valid_q matches no register
    FAIL  structure   constant_output: hresp; unread_input: hsize[2], htrans[0], hwdata[31:1]
    FAIL  crossings   u_status_sync.core_alive (clk) to u_status_sync.u_core_active_sync.meta_q (hclk) unlisted;
                      rst_n reaches u_engine0.rst_n, which is no flip-flop
    FAIL  rtl         120 of 7768 registers' next states differ; 52 registers of the final netlist have no
                      partner: u_normalizer.g_pipe[0].u_reference_rsqrt.square[0] ...
    FAIL  mutants     25 of 30 caught (at least 26)
    PASS  bench, gatesim (24 of 24), coverage, equiv, routing, antenna, grid, power, ir, lvs, placement, sdc,
          constrained, exceptions, corners, parasitics, macros, size, placement

Diagnosis and fixes, each in the commit named:

- Setup, slew and capacitance (7097f5f): long spine nets left on weak drivers.
  The worst path ends in a ``sg13g2_nand2_1`` driving 275 fF at 2.55 ns of
  slew under sign-off's max RC, which the flow's nominal extraction saw as
  meeting the Liberty limit. Both levels now repair with 20% slew and
  capacitance margins at the top.
- Clock fanout (7097f5f): the tree builder joined one branch point of a column
  merge's capture clock to 16 buffers a level down. After the tree, a clock
  net with more than eight loads is split under buffers of its own.
- Clock slew (5cf1f95): a register of the link's distribution to engine 1 was
  placed 1.45 mm from the other sinks of its gated clock. A sink more than
  900 um from its leaf buffer now gets a repeater every 450 um.
- Shift-mode output hold on ``bf_ready`` (7097f5f, f3c582b): the link's port
  flip-flops take the early branch, and the shift constraints counted the
  link from the mean clock arrival. The link is now timed from the clk pin in
  both modes; the locked limits give its budget in func only, and a project
  entry that set the shift mode's reference to the pin failed the lock check,
  so no budget entry for the link's shift mode remains.
- Configuration (7097f5f, 5cf1f95): the port flip-flops named by pattern,
  the register port's unread data bits and constant OKAY response under
  ``[[allow]]``, the core-alive flag's synchronizer and ``rst_n`` at the
  engines' pins under ``[[crossing]]``, and the root and divide tables, whose
  address register synthesis moves to the data side of a ROM, under
  ``[[retimed]]``. Structure, crossings and the RTL comparison then passed on
  the same layout (``build/signoff/lombok_ste.cfg1``).
- Mutants (f3c582b): two survivors needed the sum path to back up into the
  engines at varied points of a kernel, and one a mantissa whose Newton
  product lies next to a carry (``runs/mutants.rst``).

Top route 2
-----------

Top route 2 (5cf1f95, ``build/signoff/lombok_ste``, every check with
``--record``, whose figures ``runs/signoff.csv`` holds) passed the kit's DRC
decks (71 minutes, the engines as the black boxes that their own run
checked) and cleared the clock fanout, the far clock sink, the shift-mode
hold, structure, crossings and the RTL comparison, and passed LVS, gate-level
simulation (24 of 24), equivalence, routing, antennas, grid, power and IR
drop. It left::

    FAIL  slack       setup/func/slow_1p08V_125C: -0.36711 ns, u_column_merge1/g_engine[0].u_buffer/count[0]$_DFF_PN0_/Q
                      to u_column_merge1/u_merge/out_data[178]$_DFF_P_/D; 6 of 15937 endpoints miss, by 0.862 ns in all
                      hold/func/fast_1p32V_m40C: -0.009195 ns, u_peak_fit/u_queue/g_row[0].row_q[0]$_DFF_P_/Q to
                      u_peak_fit/u_queue/count[2]$_DFF_PN0_/SCD; 2 endpoints miss
    FAIL  electrical  slew: 47 pins over; worst wire7933/A 3.396 ns (at most 2.507), u_register_file/_236_/Y
                      capacitance: 22 pins over; worst u_center_merge/_2226_/Y 349.6 fF (at most 300)
    FAIL  clocks      slew/func/typ_1p20V_25C: 192.97 ps (at most 150), u_normalizer/g_pipe[0].scale_q[17]$_DFF_P_/CLK;
                      7 of 7774 pins over
    FAIL  sdc         input_delay/shift: bf_data[0] ... no [[timing.port]] gives input_ns (the SDC has
                      [-3.315, 2.335] ns against the mean clock arrival)

The 20% margins changed too little: an extraction of the routed layout at
nominal RC (``flow/lombok_ste/eco.tcl``, first part) still reads 3.05 ns of
slew at ``wire7933/A``, driven by a register-file gate across the north
channel, and 2.6 ns on the column merge's output register inputs, where the
global route had estimated less. The clock slew miss is a leaf buffer that the
tree builder placed 350 um from its four registers. The shift-mode link
budget is a conflict between the locked limits, which give the link's budget
against the clk pin in func only, and the early branch that the pin timing
needs: counted from the mean arrival in shift, ``bf_ready`` misses output hold
by 1.77 ns, and a project entry that counts it from the pin fails the lock
check.

Fixes: the ``route_repair`` stage (commit c7a0459) extracts the routed layout,
repairs slew, capacitance, setup and hold on those parasitics and routes every
signal net again; a first form that rerouted only the nets of changed cells
stopped with ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on untouched
nets at the engines' pins, so the whole layout is routed again. Moving leaf
buffers to their registers after the tree found 99 such buffers over 100 um
away on the tree of top route 2 (an offline run on ``4_cts.odb``), but has not
been through a flow run and is not committed in the flow.

Top route 3
-----------

Top route 3 is the route of top route 2 taken through the new
``route_repair`` stage at commit c7a0459, without the leaf buffer move (the
clock tree is top route 2's). The stage read on its nominal extraction::

    worst slack max 0.12
    worst slack min -0.01
    wire7933/A                              2.51    3.05   -0.54 (VIOLATED)
    [INFO RSZ-0038] Inserted 33 buffers in 58 nets.
    [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 59 hold buffers.
    eco: 499 cells added, resized or moved
    Total          1185445        426184           35.95%             0 /  0 /  0

and routed the whole top again with no overflow and a clean detailed route
after three rounds of antenna repair. Sign-off then read
(``build/signoff/lombok_ste.route3q``)::

    PASS  clocks, sdc, routing
    FAIL  electrical  slew: 33 pins over; worst wire7956/A 3.17 ns (at most 2.507), u_register_file/_173_/Y
                      capacitance: 6 pins over; worst output7640/X 333.6 fF (at most 300)
    FAIL  slack       setup/func/slow_1p08V_125C: -0.4259 ns, u_column_merge1/g_engine[0].u_buffer/count[0]$_DFF_PN0_/Q
                      to u_column_merge1/u_merge/out_data[180]$_DFF_P_/D; 5 of 15937 endpoints miss
                      output_hold/shift/slow_1p08V_125C: -1.8578 ns, u_link_ingress/bf_ready$_DFF_PN0_/Q to bf_ready

.. list-table::
   :header-rows: 1

   * - figure
     - top route 1 (053bd8c)
     - top route 2 (5cf1f95)
     - top route 3 (c7a0459)
   * - setup, func, slow (ns)
     - -0.345 (8 endpoints)
     - -0.367 (6)
     - -0.426 (5)
   * - hold, fast (ns)
     - passed
     - -0.009 (2)
     - passed
   * - output hold, shift, slow (ns)
     - -1.770
     - passed (link timed from the pin in shift)
     - -1.858 (mean arrival again)
   * - slew, capacitance, fanout misses
     - 94, 26, 2
     - 47, 22, 0
     - 33, 6, 0
   * - clock slew misses (typical)
     - 8 (319 ps)
     - 7 (193 ps)
     - 0

The repair fixes what it sees, but routing every net again after it moves the
wires it judged: the register port's nets still cross about 1 mm of the north
channel, which takes no repeaters, from gates that the repair does not upsize,
and the column merge's output register still sits across the spine from the
logic that feeds it. The clock slew misses went with the new routes of the
leaf nets. The setup and slew misses on these nets need a change at their
cause (a register stage for the register port at the channel's mouth, the
column merge's output register beside its select logic), which the frozen RTL
admits only with this report as its reason, or an incremental route that keeps
the wires the repair judged. Neither was run in this record. The shift-mode
output hold is the link budget conflict of top route 2.

Not run on top route 3: DRC (clean on top route 2) and mutants (RTL unchanged
since the runs in ``runs/mutants.rst``; they passed in top route 2's run).
