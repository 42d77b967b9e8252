Engine placements E0 to E5: adder mapping and the 4-lane floorplan
===================================================================

Each run took ``ste_engine`` at ``LANES`` 4 (commit 0b080ad) from synthesis
through detailed placement (``make engine-place-detail``) with one flow
setting changed. Timing is the worst setup slack of each unit's flip-flop
data pins, read by OpenSTA at the slow corner with ideal clocks and
placement parasitics from the platform's wire RC, with the engine's
functional constraints. Area is from ``scripts/unit_cells.py`` on the
synthesis report. E0 ran at 8 threads and the others at 4.

What the flow runs
------------------

With ``ABC_AREA = 1`` the synthesis log reads ``Using ABC area script`` and
``Setting clock period to 8695``, and the mapping command is::

    abc -script /opt/orfs/flow/scripts/abc_area.script -liberty ... -constr .../abc.constr -D 8695

Yosys writes its own ABC script that reads the library and the constraints
and then sources the area script (``strash``, ``dch``, ``map -B 0.9``,
``topo``, ``stime -c``, ``buffer -c``, ``upsize -c``, ``dnsize -c``). The
``-D`` value only replaces a ``{D}`` placeholder in Yosys's built-in scripts,
and the area script has none, so the clock period reaches no ABC command.
``map`` then maps for least delay and recovers area, without a target. The
earlier records are each half right: ``runs/trial_synthesis.rst`` called the
script timing-driven (its ``map`` is delay-oriented) and
``runs/area_recovery.rst`` said that it does not use the clock period.

The ripple chains come from an earlier step. The flow's coarse synthesis maps
every ``$alu`` onto a Kogge-Stone prefix (``-extra-map
lcu_kogge_stone.v``), and Yosys's ``synth`` then runs ``abc -fast`` on
generic gates before the Liberty mapping. That pass minimizes gate count
without delays and undoes most of the prefix tree, which the later Liberty
mapping cannot restore, since ``dch`` only adds local choices.
A 37-bit registered add synthesized alone shows it (ABC's delay at the
typical corner):

.. list-table::
   :header-rows: 1

   * - synthesis
     - delay (ps)
     - cell area (um2)
   * - flow as set (Kogge-Stone, ``abc -fast``, area script)
     - 2,292
     - 8,275
   * - ``-noabc`` (Kogge-Stone, area script)
     - 1,234
     - 10,295
   * - ``-noabc`` with Yosys's Brent-Kung
     - 1,452
     - 7,992
   * - speed script
     - 2,102
     - 8,566

Settings tried on the engine
----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - cell area at synthesis (um2)
     - lanes
     - energy
     - kernel buffer
     - ingress
     - worst unit
   * - E0
     - flow as set
     - 464,552
     - +1.252
     - +1.384
     - +0.201
     - +0.552
     - +0.201
   * - E1
     - ``SYNTH_ARGS = -noabc``
     - 488,702 (+5.2%)
     - +0.469
     - +1.803
     - -1.091
     - -0.988
     - -1.091
   * - E2
     - ``ABC_AREA = 0`` (speed script)
     - 502,476 (+8.2%)
     - +0.655
     - +1.391
     - +0.834
     - +1.517
     - +0.490
   * - E3
     - ``SYNTH_WRAPPED_OPERATORS`` and ``SWAP_ARITH_OPERATORS``
     - 477,005 (+2.7%)
     - not placed
     -
     -
     -
     -
   * - E4
     - ``ADDER_MAP_FILE`` with ``extract_fa``
     - 493,133 (+6.2%)
     - +0.170
     - -3.775
     - +0.901
     - +1.096
     - -3.775

E3 needs ``OPENROAD_HIERARCHICAL = 1``, with which the database keeps the
module hierarchy, and the floorplan's scan step then found no flip-flops for
its chains (``scan ports 0 1 2 3 of clk got no chain``), so the run stopped
at the floorplan. The kit has no full-adder cell, so E4's map file (tried in
a scratch copy, not kept) built each extracted full adder from two
``sg13g2_xor2_1``, an ``sg13g2_and2_1`` and an ``sg13g2_a21o_1``, which ABC
then cannot restructure. The energy unit lost 5.2 ns, and its worst path was
not read further.

None of the settings pays at 4 lanes. The adds in halves already keep every
loop short, the flow as set leaves the lanes at +1.25 ns, and each other
setting costs 2.7 to 8.2% of area for a worse or slightly better worst unit.
The flow keeps ``ABC_AREA = 1`` and the stock adder mapping.

Floorplan
---------

E5 is E0 with the window fenced between the northern banks and the four
lanes fenced as one block under it, each fence at 60% density of its own
cells (``scripts/floorplan.py``). In E0 the placer spread the lanes over the
whole band, one of them about 1 mm from the window. E5 at 4 threads:

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - energy
     - window
     - sum output
     - kernel buffer
     - store
     - worst unit
   * - E0
     - +1.252
     - +1.384
     - +0.598
     - +2.058
     - +0.201
     - +0.284
     - +0.201
   * - E5
     - +0.856
     - +1.170
     - +1.509
     - +2.956
     - +0.401
     - +0.739
     - +0.401

The lanes lose 0.4 ns but keep a wide margin, and every unit that bound E0
gains. E5's floorplan is kept.
