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
     - see below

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
long nets at their sign-off load.
