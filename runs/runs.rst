Runs
====

Timing is setup at slow_1p08V_125C with 5% derate and 0.26 ns uncertainty
(hold at the same corner before any hold repair), from placement parasitics
and ideal clocks unless a record says otherwise. Rows marked full sign-off
give the figures of ``signoff run`` on the routed layout, with extracted
parasitics (hold at fast_1p32V_m40C where marked). Overflow is the global
placer's estimate of routing overflow (share of tiles) unless the row names the
global route. DRC is not counted before routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - `trial synthesis <trial_synthesis.rst>`_
     - 12cf917
     - engine
     - synthesis at 3, 4, 6 lanes
     -
     -
     -
     -
     -
     - 873,519 um2 at 3 lanes
   * - `engine place 1 <engine_place_1.rst>`_
     - 0d71724
     - engine
     - detailed placement
     - -3.38
     - -727.82
     - -0.56
     - 10.9%
     - not run
     - 938,764 um2, 58%
   * - engine place 2
     - ea88bed
     - engine
     - detailed placement
     - 0.00
     - 0.00
     - -0.56
     - 11.1%
     - not run
     - 1,000,122 um2, 60%
   * - `top place 1 <top_place_1.rst>`_
     - ea88bed
     - top
     - resizing; detailed placement failed
     - -5.06
     - -443.70
     - -0.42
     - not read
     - not run
     - die 8.95 mm2
   * - top place 2 (in `top place 1 <top_place_1.rst>`_)
     - d3a2e0a
     - top
     - detailed placement
     - -2.43
     - -92.41
     - -0.08
     - 38.2%
     - not run
     - die 8.95 mm2, 91% with the engines
   * - top place 3 (in `top place 1 <top_place_1.rst>`_)
     - 6bcf7c5
     - top
     - detailed placement
     - -4.01
     - -259.86
     - -0.10
     - not read
     - not run
     - die 8.95 mm2
   * - `engine route 1 <engine_route_1.rst>`_
     - 3c20dca
     - engine
     - GDS, full sign-off
     - -0.43
     - not read
     - -0.016 (fast)
     - 0 (global route)
     - 0
     - die 1.718 mm2
   * - engine route 2 (in `engine route 1 <engine_route_1.rst>`_)
     - 053bd8c
     - engine
     - GDS, full sign-off
     - +0.24
     - 0.00
     - +0.042 (fast)
     - 0 (global route)
     - 0
     - die 1.683 mm2, 65.1%
   * - `top place 4 <top_place_4.rst>`_
     - 053bd8c
     - top
     - detailed placement, global route
     - +1.45 (placement), +0.31 (global route)
     - 0.00
     - +0.19 (global route)
     - 42.1% placement estimate, 0 global route
     - not run
     - die 8.37 mm2
   * - engine sign-off (in `engine route 1 <engine_route_1.rst>`_)
     - d2b426c
     - engine
     - SIGNOFF PASS on engine route 2
     - +0.239
     - 0.00
     - +0.042 (fast)
     - 0 (global route)
     - 0
     - die 1.683 mm2, 39.1 mW
   * - `top route 1 <top_route_1.rst>`_
     - 053bd8c
     - top
     - GDS, sign-off without DRC
     - -0.345
     - not read
     - shift output -1.770
     - 0 (global route)
     - not run
     - die 8.37 mm2
   * - top route 2 (in `top route 1 <top_route_1.rst>`_)
     - 5cf1f95
     - top
     - GDS, full sign-off
     - -0.367
     - -0.86
     - -0.009 (fast)
     - 0 (global route)
     - 0 (DRC clean)
     - die 8.37 mm2
   * - top route 3 (in `top route 1 <top_route_1.rst>`_)
     - c7a0459
     - top
     - repair on routed parasitics, GDS, sign-off without DRC
     - -0.426
     - -0.96
     - shift output -1.858
     - 0 (global route)
     - not run
     - die 8.37 mm2, 188.4 mW with the engines
   * - `make signoff 1 <make_signoff_1.rst>`_
     - d2b426c
     - both
     - engine to sign-off; top stopped in detailed routing
     - engine +0.239
     - 0.00
     - engine +0.042
     - 0
     - engine 0
     - engine as in engine route 2
   * - `top route 4 <top_route_4.rst>`_
     - a301964
     - top
     - fitted wire estimates, GDS, full sign-off
     - +0.348
     - 0.00
     - shift output -1.763; func +0.087 (fast)
     - 0 (global route)
     - 0 (DRC clean)
     - die 8.37 mm2, 188.2 mW with the engines
   * - `make signoff 2 <make_signoff_2.rst>`_
     - a301964
     - both
     - clean checkout to full sign-off and own checks (release 1.0)
     - engine +0.239, top +0.348
     - 0.00
     - engine +0.042, top as in top route 4
     - 0
     - 0 at both levels
     - engine SIGNOFF PASS; top 4 checks failed
   * - `top route 5 <top_route_5.rst>`_
     - daaf627 and the next commit
     - top
     - test_mode buffer, no gate cloning, GDS, sign-off without DRC
     - -0.076
     - -0.08
     - shift output -1.766; func +0.082 (fast)
     - 0 (global route)
     - not ended
     - die 8.37 mm2, top's views built
   * - `top route 6 <top_route_6.rst>`_
     - 6d508a4
     - top
     - bf_ready held low in test mode, repair at sign-off's RC on kept routes
     - -0.003
     - -0.00
     - +0.093 (fast)
     - 0 (global route)
     - 0 (DRC clean)
     - 1 antenna net; slew clean
   * - `make signoff 3 <top_route_6.rst>`_
     - 6d508a4
     - both
     - clean checkout to full sign-off and own checks
     - engine +0.239, top -0.003
     - -0.00
     - engine +0.042, top +0.093
     - 0
     - 0 at both levels
     - engine SIGNOFF PASS; top 4 checks failed
   * - `top route 7 <top_route_6.rst>`_
     - 57f09b4
     - top
     - chains of repair buffers removed before the routed repair
     - +0.295
     - 0.00
     - +0.088 (fast)
     - 0 (global route)
     - not run
     - antenna and slew clean
   * - `make signoff 4 <make_signoff_4.rst>`_
     - e829d75
     - both
     - clean checkout to full sign-off, own checks and --release (release 1.1)
     - engine +0.239, top +0.295
     - 0.00
     - engine +0.042, top +0.088
     - 0
     - 0 at both levels
     - SIGNOFF PASS at both levels
   * - `area recovery <area_recovery.rst>`_
     - e41ff6b to 7ce2e57
     - engine
     - synthesis, by unit
     -
     -
     -
     -
     -
     - 543,837 to 425,873 um2 of cells
   * - engine route r12c (in `engine route 3 <engine_route_3.rst>`_)
     - e63facc
     - engine
     - global route
     - -2.0
     -
     -
     - 0 (global route)
     - not run
     - rebuffer chain of 46 on the walk
   * - engine route r12f (in `engine route 3 <engine_route_3.rst>`_)
     - dd6c2f4
     - engine
     - global route
     - -1.17
     - -15.5
     - +0.10
     - 0 (global route)
     - not run
     - ripple adds in the loops
   * - engine route r12g (in `engine route 3 <engine_route_3.rst>`_)
     - 7ce2e57
     - engine
     - GDS, sign-off in part
     - +0.36 (global route, flow)
     - 0.00
     - +0.10
     - 0 (global route)
     - 0
     - electrical: 2 clock buffers at fanout 16
   * - engine route r12h (in `engine route 3 <engine_route_3.rst>`_)
     - 5dbbf7b
     - engine
     - GDS, full sign-off, SIGNOFF PASS
     - +0.126
     - 0.00
     - +0.060 (fast)
     - 0 (global route)
     - 0
     - die 1.458 mm2, 29.1 mW
   * - top route 8 (in `top route 8 <top_route_8.rst>`_)
     - 1d3b6e8
     - top
     - GDS, sign-off stopped before DRC
     - passed
     -
     - passed
     - 0 (global route)
     - not run
     - capacitance: 2 north output drivers over 300 fF
   * - top route 9 (in `top route 8 <top_route_8.rst>`_)
     - 9c99474
     - top
     - GDS, full sign-off, SIGNOFF PASS
     - +0.559
     - 0.00
     - +0.086 (fast)
     - 0 (global route)
     - 0
     - die 7.456 mm2, 148.3 mW
   * - `mutants <mutants.rst>`_
     - 0f7fdce
     - top
     - RTL
     -
     -
     -
     -
     -
     - 28 of 30, 19 of 20 caught
   * - `make signoff 5 <make_signoff_5.rst>`_
     - fab34e0
     - both
     - clean checkout to full sign-off, own checks and --release (release 1.2)
     - engine +0.126, top +0.559
     - 0.00
     - engine +0.060, top +0.086
     - 0
     - 0 at both levels
     - SIGNOFF PASS at both levels, die 7.456 mm2
   * - `adder mapping and engine placements E0 to E5 <adder_mapping.rst>`_
     - 0b080ad
     - engine
     - synthesis and detailed placement at 4 lanes, five settings and a fenced floorplan
     - worst unit +0.201 (E0), +0.401 (E5)
     -
     -
     -
     -
     - 464,552 um2 at synthesis (E0)
   * - `engine routes r13a to r13f <engine_route_4.rst>`_
     - 19b392b to 7657db0
     - engine
     - full sign-off of each routed layout at 4 lanes
     - -0.52 (r13a) to +0.110 (r13f)
     -
     - +0.144 (r13f, fast)
     - 0
     - 0
     - SIGNOFF PASS in r13f, 728,979 um2 after routing
   * - top route 10 (in `top routes 10 to 12 <top_route_10.rst>`_)
     - 7657db0
     - top
     - GDS on engine route r13e's views, sign-off stopped in DRC
     - +0.363
     -
     - +0.077 (fast)
     - 0 (global route)
     - not run
     - LVS error: the engine's sign-off of its GDS not read
   * - top route 11 (in `top routes 10 to 12 <top_route_10.rst>`_)
     - f401961
     - top
     - GDS on engine route r13f's views, sign-off without DRC
     - +0.133
     - 0.00
     - +0.089 (fast)
     - 0 (global route)
     - stopped
     - flat timing: fast hold -0.003 ns; the engine views' output pin capacitance
   * - top route 12 (in `top routes 10 to 12 <top_route_10.rst>`_)
     - 609033a
     - top
     - GDS on engine route r13f's views without output pin capacitance, sign-off in two runs
     - +0.325
     - 0.00
     - +0.075 (fast)
     - 0 (global route)
     - LVS and DRC clean
     - die 7.984 mm2, 175.2 mW, flat timing passes
   * - `make signoff 6 <make_signoff_6.rst>`_
     - f37997a
     - both
     - clean checkout to full sign-off, own checks and --release (release 1.3)
     - engine +0.110, top +0.325
     - 0.00
     - engine +0.144, top +0.075
     - 0
     - 0 at both levels
     - SIGNOFF PASS at both levels, die 7.984 mm2, tracking frame 12,288
   * - engine route r14a (in `release 1.4 <top_route_13.rst>`_)
     - cdce219, 33fea47
     - engine
     - release 1.3's engine flow again, then the abstract stage from corner extractions; full sign-off
     - +0.110
     - 0.00
     - +0.144 (fast)
     - 0
     - 0
     - SIGNOFF PASS (record written), the same figures as r13f
   * - top route 13 (in `release 1.4 <top_route_13.rst>`_)
     - 33fea47
     - top
     - GDS on engine route r14a's corner models, sign-off without the decks, stopped
     - not read (slack check passed)
     -
     - not read
     - 0 (global route)
     - not run
     - clock slew 159.2 ps at three hclk pins; flat func slow setup -0.055 ns on the kit's Liberty 0.1.4
   * - top route 14 (in `release 1.4 <top_route_13.rst>`_)
     - b943726
     - top
     - top route 13's detailed route, routed repair with the clock split, sign-off
     - +0.458
     - 0.00
     - +0.094 (fast)
     - 0 (global route)
     - LVS and DRC clean (full sign-off, SIGNOFF PASS)
     - die 7.973 mm2, 174.8 mW, flat timing passes on sign-off's parasitics
   * - `make signoff 7 <make_signoff_7.rst>`_
     - cd0c2ef
     - both
     - clean checkout to full sign-off, own checks and --release (release 1.4)
     - engine +0.110, top +0.458
     - 0.00
     - engine +0.144, top +0.094
     - 0
     - 0 at both levels
     - SIGNOFF PASS at both levels, die 7.973 mm2, tracking frame 12,288

Engine place 2 is the same floorplan and flow as engine place 1 with the RTL
fix of that record; its worst endpoint is the store's write control
(``u_store/u_bank1/write_q``, 0.00 ns), and the hold misses are the SRAM data
inputs against the macro's 0.81 ns hold time, which the clock-tree stage
repairs. The top's placement overflow figures count the tiles over the
engines, where only TopMetal1 is free for the top's wires; global routes read
no overflow (top place 4).

The layout pictures are ``ste_engine_route.png`` (engine route r13f, whose
layout engine route r14a repeats) and ``lombok_ste_route.png`` (top route 14), drawn by ``scripts/layout_picture.py``
(``make pictures``) with macro and engine outlines, cells coloured by unit and
a legend of the colours below the layout. The pictures of the placements,
whose pin labels and grid hid the cells, are no longer kept.
