Lombok-STE integration notes
============================

Lombok-STE is delivered to chip integration as one hard block, ``lombok_ste``,
which holds four placed copies of the hardened tracking engine ``ste_engine``,
the prior table macro and the shared unit in a spine between the engine rows.
The chip sees only the top. The engine's own views are delivered as well, since
the top's timing model and layout are built on them and a timing run of the
chip down to the engine's pins needs them.

Both levels are handed over as the same set of views, built by ``make views``
from the routed database (``6_final.odb``) of each level into
``build/views/LEVEL/``. The views are built, not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - file
     - made from
   * - layout
     - ``LEVEL.gds``
     - the flow's stream-out of the routed database, standard cells and macros
       merged in
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one corner in each OpenROAD session, on the
       routed database with that corner's parasitics; output pins are written
       with no capacitance (see below)
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` on the routed database, with the antenna diodes and
       without filler and tap cells. The flow's own final netlist leaves the
       diodes out, although the SPEF routes wire through their pins, and a
       timing run on that pair loses every load beyond a diode.
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - OpenRCX with the kit's rules, one extraction for each corner
   * - constraints
     - ``constraints/LEVEL_func.sdc``, ``constraints/LEVEL_shift.sdc`` and the
       ``constraints/LEVEL.sdc`` that both read
     - the constraints of each mode, as the sign-off configuration reads them

Corners
-------

The timing models and parasitics come in three corners. The kit's OpenRCX
rules are nominal only, so the slow and fast parasitics scale every
capacitance by the spread of the kit's max and min rule sets. Resistance is
taken as extracted in all three.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - corner
     - standard cells
     - SRAM macros
     - parasitics
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - capacitance times 1.12
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - capacitance times 0.88

The kit ships the SRAM fast view at -55 C only, so the fast corner mixes -40 C
cells with -55 C macros. The top's models use the engine's models of the same
corner. The engine's models that the top's flow and its sign-off read are
written by the engine's flow in the same way, each from its own corner's
extraction with the technology LEF's via resistances.

Each model is made in mode ``func`` with ``test_mode`` at 0. ``scan_en`` is
left free, as in the flow, so that the scan ports keep their arcs. The reset
bypass of ``test_mode`` is therefore not in the models, and a chip-level run in
mode ``shift`` must time the block flat from its netlist and parasitics.
``write_timing_model`` counts a port's driving cell into every arc, so the
models are made with the constraints' ``set_driving_cell`` commands left out.
It also sets derates aside, so the models carry no on-chip variation and the
chip's own derates apply to them.

The constraints compute their port budgets with ``at_mean_arrival``, which the
sign-off installation's ``sdc.tcl`` defines and the SDC files source. A chip
flow without it must replace those budgets with a plain ``-clock`` reference.

Outline and pins
----------------

The top is a rectangle with the engines in two rows. ``u_engine0`` and
``u_engine1`` stand in the north row in R0, and ``u_engine2`` and ``u_engine3``
in the south row in MX. The spine between the rows holds the shared unit and
the prior table. The top's core is as wide as two engines and the 39.84 um
channel between the engines of a row, and as high as two engines and the
spine. The die adds a margin of 10.08 um at the east and west and 11.34 um at
the north and south. The delivered LEF gives the exact size.

Every signal pin lies on the die edge. The pins of each edge are spread evenly
along the span given below, in the order listed, and alternate between the two
layers. Where the span has too few tracks for one pin each, two pins share a
position, one on each layer.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 14 28

   * - edge
     - ports, in order
     - pins
     - layers
     - span
   * - west
     - ``bf_valid``, ``bf_ready``, ``bf_line``, ``bf_frame``, ``bf_data``,
       ``clk``, ``rst_n``
     - 49
     - Metal3, Metal5
     - along the spine, 5 um inside its edges
   * - east
     - ``res_valid``, ``res_ready``, ``res_data``
     - 34
     - Metal3, Metal5
     - along the spine, 5 um inside its edges
   * - north
     - ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``htrans``, ``hwrite``,
       ``hsize``, ``haddr``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``
     - 88
     - Metal2, Metal4
     - in the channel between ``u_engine0`` and ``u_engine1``, 1 um clear of
       each engine
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 42
     - Metal2, Metal4
     - in the channel between ``u_engine2`` and ``u_engine3``, 1 um clear of
       each engine

The engine's 282 signal pins lie on its south edge between the two southern
banks, alternating between Metal2 and Metal4, in the order ``in_``, ``ctl_``,
the clock, reset and scan ports, ``ctr_`` and ``sum_``. In the engine's
abstract (1428.96 by 1020.60 um in release 1.2) they run from x = 444.48 to
984.00 um. The ports and their timing are specified in the interface,
sections Top-level ports and Engine ports.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 20 42

   * - clock
     - period
     - pin
     - uncertainty (hold, setup)
     - ports timed against it
   * - ``clk``
     - 8.695 ns
     - west
     - 0.05, 0.26 ns
     - ``bf_``, ``res_``, ``scan_in[18:0]``, ``scan_out[18:0]``
   * - ``hclk``
     - 20 ns
     - north
     - 0.05, 0.60 ns
     - ``h``, ``scan_in[19]``, ``scan_out[19]``

The two clocks are asynchronous. Both run at 40 ns in mode ``shift``, where
``test_mode`` and ``scan_en`` are 1.

The beamformer link is budgeted from the ``clk`` pin, not from the clock
tree's mean arrival, in both modes. The beamformer may take 5.65 ns of each cycle outside the
block for ``bf_valid``, ``bf_data``, ``bf_line`` and ``bf_frame``, and for
``bf_ready`` as it leaves, which leaves 3.05 ns inside. That time covers the
clock from the pin to the port flip-flops, their clock-to-output or setup time
and the wire to the pins. The link's port flip-flops (``u_link_ingress``
``bf_*_q`` and ``bf_ready_port``) therefore take a short branch of the clock tree of their own,
driven from beside the ``clk`` pin ahead of the balanced tree, and are placed
within 100 um of the west pins. Their clock arrives earlier than that of the
other core flip-flops. The chip's clock skew between the beamformer's
flip-flops and the ``clk`` pin counts against the 5.65 ns.

``test_mode`` holds ``bf_ready`` low. During scan shift the port flip-flops
carry shift data, so an ungated ``bf_ready`` would toggle at the beamformer
and could be taken as a grant for beats that nobody stores. Held low, it
tells the beamformer that the block takes nothing while it is under test,
whatever the chains hold.

The result stream and the register port are budgeted from the mean clock
arrival at the block's registers: 3.9 ns each way outside the block for
``res_``, and 8.0 ns each way for the AHB-Lite signals. The minimum input and
output delay of every port is 0 ns.

Resets
------

Both resets are asserted asynchronously and released through a two-flip-flop
synchronizer in their own clock domain, which ``test_mode`` bypasses. Both
clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - minimum length
     - note
   * - ``rst_n``
     - 16 ``clk`` cycles and 120 ns
     - ``bf_ready`` and ``res_valid`` are low from assertion until the core has
       its first control set after release, at most about 12 ``clk`` cycles
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - ``hreadyout`` is low from assertion until two ``hclk`` edges after
       release

The interconnect must route ``hreadyout`` to ``hready`` while ``hresetn`` is
asserted and for the two ``hclk`` edges after its release. An address phase
issued in the first cycle after reset is then extended until the register file
can take it. This departs from the usual AHB practice of a high ``HREADYOUT``
in reset. The interface, section Resets, gives the effect of each reset.

Power
-----

The block has one supply, ``VDD`` with ``VSS``, for the cells and for both
supplies of the SRAM macros (``VDD`` and ``VDDARRAY``). The top's supply pins
are its TopMetal2 straps, which run across the block. The chip's grid must
connect to them on TopMetal2 and feed every strap.

.. list-table::
   :header-rows: 1
   :widths: 12 14 48 26

   * - level
     - layer
     - use
     - width, pitch per net
   * - engine
     - Metal1
     - rails along the cell rows
     - 0.44 um, 7.56 um
   * - engine
     - Metal5
     - straps across the banks' Metal4 supply pins
     - 2.2 um, 22.68 um
   * - engine
     - TopMetal1
     - vertical straps over the whole engine, the engine's supply pins
     - 3.2 um, 50.4 um
   * - top
     - Metal1
     - rails along the spine's rows
     - 0.44 um, 7.56 um
   * - top
     - Metal5
     - straps across the prior table's Metal4 supply pins
     - 2.2 um, 22.68 um
   * - top
     - TopMetal1
     - straps over the spine
     - 3.2 um, 50.4 um
   * - top
     - TopMetal2
     - grid over the whole block, joined to the engines' TopMetal1 pins, the
       block's supply pins
     - 4.0 um, 75.6 um

The static IR drop of each rail is limited to 3% of the supply from the block's
TopMetal2 pins to the cells. It is shared out as 1.5% inside each engine, from
the engine's TopMetal1 pins, and 1.5% in the top, from its TopMetal2 pins to
the cells of the spine and to the engines' pins. The drop of the chip's grid
up to the block's pins is outside these figures.

Keep-outs and blockages
-----------------------

The top routes signals up to TopMetal1 and uses TopMetal2 for its grid. The
engines route signals up to Metal5, with TopMetal1 for their grid. Each
abstract obstructs every layer that its level uses over the whole core, so at
most the margin strips at the die edge stay free. The top's abstract
therefore leaves the chip no layer across the block. The engine's abstract
leaves TopMetal2 free, which the top's grid uses over the engines.

Inside the block, cell rows stop 10.08 um to the east and west and 3.78 um to
the north and south of every macro and engine. The two channels between the
engines of a row are placement blockages and carry wires only. The top's
TopMetal1 signal wires stay clear of its TopMetal1 straps.

Memory map for memory test
--------------------------

The block holds 17 SRAM macros. Their BIST ports are tied off, so the macros
are reached only through the block's own logic. The macros are single-port
and have one delay pin (``A_DLY``), which the macro's datasheet recommends
tying to 1, and no ``B_DLY``.

.. include:: macro_table.rst

Output pins of the timing models
--------------------------------

``write_timing_model`` gives each output pin the capacitance of the level's
own net behind it, while the pin's delay tables are indexed by the load
outside the level. OpenSTA adds a driver pin's capacitance to the load of its
net, so it would count the inside net twice. The view writers therefore set
the capacitance of every output pin to 0, and ``make check-views`` rejects a
model with an output pin that carries capacitance. The engine views of
releases 1.0 to 1.2 and the views built from their tags still carry it, so
their arcs out of the engine read long: optimistic for hold and pessimistic
for setup at the reader.

Checks on the delivered views
-----------------------------

``make views`` itself stops when a net with a load has no parasitics after
extraction. ``make check-views`` reads each level's views back with
``scripts/check_views.py`` and fails on the first level that is missing a view
or has a fault. It checks the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - check
   * - all
     - every view of the list above exists and is not empty
   * - LEF
     - the level's ``MACRO`` is complete, with its ``SIZE`` and ``END LIBRARY``,
       and OpenROAD reads it with the kit's technology and cell LEFs
   * - Liberty
     - each corner's model has balanced groups, the level's cell and timing
       arcs and no output pin with capacitance, and OpenROAD reads it and links a netlist of one instance of the
       level against the LEF. The linked pins equal the LEF's pins in name and
       direction.
   * - GDS
     - KLayout reads it, the level is a top cell, every layer on which the LEF
       has pins or obstructions holds shapes, every macro placed in the level
       holds shapes, and the bounding box equals the LEF's size within 0.005 um
   * - netlist
     - the level's module is present and complete
   * - SPEF
     - each corner's file has its header for the level and at least one net

``make check-views-failure`` damages a copy of the engine's views in four ways
(a Liberty file cut in half, a LEF without its ``END`` line for the macro, a
GDS with a stretch of overwritten records, an output pin of the typical model
given 0.0769 pF) and requires the check to reject each with its own complaint.

This section lists the checks, not their results. The check does not compare
the LEF's pin shapes with the GDS, the Liberty's delays with a flat timing run
of the layout, or the netlist and SPEF with the layout. DRC, LVS, antenna, timing and IR-drop figures belong to the sign-off
runs on the routed databases, not to these views. The top's views do not exist
until the top has been routed, and ``make views`` fails for the top until then.
