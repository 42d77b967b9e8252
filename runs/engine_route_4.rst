Engine routes r13a to r13e: the engine at four lanes
====================================================

Each run took ``ste_engine`` at ``LANES`` 4 through the flow of its commit
(``make engine-abstract``, 8 threads) in the working build, and the routed
layouts were signed off with ``signoff run signoff/ste_engine.toml -j 4``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - sign-off
   * - r13a
     - 19b392b
     - window and lanes fenced (engine placement E5)
     - setup -0.52 ns on a lane's product tree, slew on the lanes' reference
       inputs, 406 fF on a window tap, fanout 16 under a lane's clock gate,
       hold -0.047 ns on store writes
   * - r13b
     - 16d00e9
     - fences released after global placement, clock fanout split, hold
       margin 0.2 ns
     - setup -0.535 ns from the sequencer's load select into the window (20
       endpoints), 313 fF on store read data; hold +0.126 ns
   * - r13c
     - 8327a8f
     - the top's routed repair, with a full global route after it
     - setup -1.556 ns on 116 endpoints, 431 fF on a repair buffer
   * - r13d
     - 8a12292
     - no routed repair; estimates from the layers' fit at max RC
     - setup -0.240 ns on the same load-select path (2 endpoints), 325 fF on
       store read data
   * - r13e
     - b1b9a79
     - setup repair margin 0.8 ns, capacitance and slew margins of 20%
     - setup and hold met (run stopped after its timing and electrical
       checks); one tap driver at 303.5 fF of 300
   * - r13f
     - 7657db0
     - r13e with a routed repair of slew and capacitance only
     - ``SIGNOFF PASS ste_engine: 29 passed`` with ``--record``, setup
       +0.110 ns, hold +0.144 ns (fast)

r13a. The repair and clock buffers that the flow adds after the floorplan
join no fence group, so detailed placement put every one of them outside the
fenced window and lanes, away from the nets that they drive. The lanes' Booth
encoders then hung on ``sg13g2_buf_1`` fanout trees 600 um long. The fences
now steer global placement only and are removed before the repairs
(``flow/global_place.tcl``). The tree builder had joined sixteen buffers under
a lane's input gate, over the kit's fanout limit of 8, which the top's tree
stage already split; that split now runs at both levels
(``flow/clock_fanout.tcl``).

r13b. The global route's repair left the load-select path at +0.361 ns with
the setup margin of 0.35 ns, and sign-off read -0.535 ns on it. The path
crosses the engine from the sequencer to the window through eight
``sg13g2_buf_1`` on long wires. A fit of the extracted capacitance of r13c's
routed nets by layer gives Metal5 0.164 fF/um nominal, 0.183 at max RC,
against the platform's 0.086, so every long Metal5 net was estimated at half
its load.

r13c. The top's routed repair (``flow/lombok_ste/eco.tcl``) extracted r13b's
layout and took setup from -0.535 to +0.190 ns with 11 resized cells and 27
buffers, but its incremental global route stopped on congestion
(``GRT-0232``). With a full global route in its place, every net took a new
route after the repair and sign-off read -1.556 ns. Neither form is kept for
the engine.

r13d keeps the flow of r13b and gives every stage the fitted layer
parasitics (``flow/ste_engine/parasitics.tcl``, written by
``scripts/fit_parasitics.py`` from r13c's layout), so that the repairs see the
long nets at their sign-off load. The load-select path still lost 0.65 ns
between the global route's reading (+0.416 ns) and sign-off, so r13e repairs
every path within 0.8 ns at the tree stage and global route, and slew and
capacitance with a fifth to spare. That met timing, with 0.632 ns left at
global route.

r13e's one capacitance miss is ``taps[31]``, which a ``sg13g2_mux2_1`` in the
window drives to two lanes and the energy unit. r13f adds a routed repair of
slew and capacitance alone (``flow/ste_engine/eco.tcl``): the layout is
extracted and scaled to max RC, ``repair_design`` works with a margin of 10%
while the port nets are kept, and every signal net is routed again in detail
along its global route. Its first form routed only the repaired nets again and
stopped on the router's own wires (``DRT-1010``), as the top's repair had.

r13f's repair found three capacitance and three fanout misses at max RC and
inserted three buffers, 29 cells being added, resized or moved. Its sign-off
(``signoff run signoff/ste_engine.toml -j 4 --record``, folder
``build/signoff/ste_engine.s13g``) passed every check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r12h, make signoff 5)
     - r13f
   * - setup, hold (fast)
     - +0.126 ns, +0.060 ns
     - +0.110 ns, +0.144 ns
   * - cells at synthesis (sign-off's count)
     - 29,631
     - 32,361
   * - cell area after routing
     - 620,441 um2
     - 728,979 um2 (69.2% of the core)
   * - power, workload
     - 29.1 mW
     - 34.5 mW
   * - static IR drop
     - 0.31%
     - 0.18%
   * - clock slew, port skew
     - 67.8 ps, 0.125 ns
     - 102.6 ps, 0.193 ns
   * - tracking frame
     - 16,384 cycles
     - 12,288 cycles

The hold margin of 0.2 ns put 3,813 hold buffers in at the tree stage (6.3% of
the cell area), most of them on scan paths. It was not tuned further.
