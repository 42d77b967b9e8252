Link hold chains: the port flip-flops' early branch against the skid rows
==========================================================================

The top's hold repair puts chains of ``sg13g2_dlygate4sd3_1`` between the
link's port flip-flops and the skid rows of ``u_link_ingress``.
``scripts/link_hold_cells.py`` counts the delay cells behind the port
flip-flops in a database. On release 1.2 (make signoff 5) it reads 354 delay
cells, the same at the tree stage and in the final layout, with 22 loads
behind 7 cells and 114 behind 8.

Cause
-----

The figures below were read on release 1.2's tree-stage database
(``4_cts.odb`` of make signoff 5) by OpenSTA, one corner a session, with
placement parasitics. Rerunning that tree stage unchanged in a scratch copy
gave a database identical to make signoff 5's.

.. list-table::
   :header-rows: 1

   * - clock arrival (ns)
     - fast
     - slow
   * - link port flip-flops, early branch
     - 0.16 to 0.23
     - 0.38 to 0.47
   * - skid rows, main tree
     - 1.79 to 2.00
     - 3.46 to 3.87

The tree builder pads every top register to the engines' clock insertion.
Ahead of the skid rows' leaf buffer stand nine ``delaybuf`` cells of that
padding (about 0.45 ns at fast), three more ahead of the rows' clock gates
(0.15 ns) and the gates' own two buffer levels (0.34 ns). The early branch
leaves the tree at the ``clk`` port, so the hold check gets no credit for a
shared clock path and sees 1.79 ns of skew. With clock-to-output, hold time,
uncertainty and the flow's hold margin of 0.1 ns, that takes 7 or 8 delay
cells of about 0.24 ns at fast, on each of the 45 port bits, shared by the
three rows.

Fixes tried at the tree stage
-----------------------------

Each was run on release 1.2's placement in a scratch copy of fab34e0, to the
tree stage only, with its hold repair, at 4 threads.

.. list-table::
   :header-rows: 1

   * - tree stage
     - release 1.2
     - A: rows on the early branch
     - B: early branch from ``clkbuf_0_clk``
     - C: rows ahead of the padding
   * - rows' clock, fast (ns)
     - 1.79 to 2.00
     - 0.42 to 0.51
     - 1.83 to 2.05
     - 1.68 to 1.90
   * - delay cells, port flip-flops to rows
     - 353
     - 48
     - 170
     - 315
   * - delay cells, link inputs to port flip-flops
     - 52
     - 61
     - 230
     - 52
   * - rows to main tree, fast hold (ns)
     - +0.156
     - -0.470, not repaired
     - +0.156
     - +0.109
   * - setup at slow (ns)
     - +0.256
     - -3.689 total negative slack
     - -0.117 at ``bf_ready``
     - +0.226
   * - link inside the block (of 2.785 ns)
     - 1.770
     - 1.790
     - 2.869, over
     - 1.770

A moves the crossing to the rows' read side, where 210 endpoints lie behind
the read multiplexer on the path into ``bf_ready_port``. The hold repair
there stopped at -0.47 ns and setup broke. B takes the early branch from a
later point of the tree, so the link's inputs, whose hold counts from the
``clk`` pin, need the delay instead, and the link budget is exceeded. Closing
1.6 ns at fast in that way would take about 3.3 ns at slow, against about
1.0 ns left in the budget. C hangs the rows' clock gates ahead of the tree
builder's padding and saves 38 delay cells, at 30 ps of setup on the path
into ``bf_ready_port`` and 47 ps of hold margin on the rows' reads, and it
depends on the tree builder's names for its padding.

Link data timed from the ``clk`` pin must be delayed by the gap to the main
tree once before its first register on the main tree. One chain a bit behind
the port flip-flops, shared by the three rows, is the cheapest place for it,
so the chains stay. C was not taken into the flow.
