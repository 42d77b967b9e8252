Trial synthesis of the engine at 3, 4 and 6 lanes
==================================================

The engine was synthesized with the flow's settings (hierarchical Yosys,
``ABC_AREA = 1``, slow corner Liberty) from the RTL of commit 12cf917 with only
``LANES`` changed in ``ste_pkg``. Cells are counted in ``1_2_yosys.v`` with and
without the ``sg13g2_buf_*`` cells that ``REMOVE_ABC_BUFFERS`` takes out before
the floorplan. Area is Yosys's figure and includes the four 512x32 macros
(79,720 um2 each).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - buffers
     - cells without buffers
     - flip-flops
     - area (um2)
   * - 3
     - 43,087
     - 2,370
     - 40,717
     - 4,146
     - 873,519
   * - 4
     - 49,818
     - 2,392
     - 47,426
     - 4,460
     - 949,927
   * - 6
     - 73,889
     - 3,992
     - 69,897
     - 5,391
     - 1,199,655

Each lane costs about 6,700 cells. Its four 16 by 16 Booth multipliers (two
cross products and two squares) map to about 1,375 cells each, because the
timing-driven ABC script builds the Wallace tree from two-input cells. The
rest of the engine (store, kernel buffer, window, sequencer with the tracking
energy, sum output) is about 20,600 cells.

Decision: ``LANES`` is 3, the count nearest the estimate of 18,000 cells an
engine. Every count is over the estimate, by 2.3 times at 3 lanes. The
estimate cadence at 3 lanes is 64 cycles, a tracking frame takes 16,384 cycles
and the engines need one beat in 8 cycles of the link's one in 4.

Not done: no synthesis with ``ABC_AREA = 0``, which the flow's notes give as
smaller but slower, and no restructuring of the lanes to share squares between
neighbouring lanes.

Release 1.2 at 3 and 4 lanes
----------------------------

The engine of release 1.2 (reference-energy unit, one product tree a lane,
commit 7ce2e57) was synthesized with the same settings at 3 lanes and, with
only ``LANES`` changed, at 4. Cells and area are counted without buffers and
without the store macros (``scripts/unit_cells.py``), so the area column is
not comparable with the one above.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells without buffers
     - cell area (um2)
     - each lane
     - reference energy
     - sum output
   * - 3
     - 27,987
     - 425,873
     - 3,390
     - 7,619
     - 3,069
   * - 4
     - 30,729
     - 464,668
     - 3,397
     - 7,754
     - 2,256

A lane now costs about 3,400 cells, less than half of release 1.1's. The
unit keeps its five squarers at 3 and 4 lanes and grows only by its sample
and square registers. At 4 lanes the engine is about 9,800 cells under
release 1.1 at 3, and 464,668 um2 is above the 435,000 um2 that this release
was held to. ``LANES`` stays 3 in this release, and the 4-lane figure is for
the next decision.

Release 1.3 at 4 lanes
----------------------

Both levels were synthesized by the flow (``make engine-synthesis`` and
``make top-synthesis``) from commit 0b080ad, where ``LANES`` is 4 and the
top's normalizer has its second pipe. Release 1.2 is the synthesis of make
signoff 5 on fab34e0. Cells and area come from ``scripts/unit_cells.py``,
without buffers and macros.

.. list-table:: Engine
   :header-rows: 1

   * - unit
     - cells, 1.2
     - area um2, 1.2
     - cells, 1.3
     - area um2, 1.3
   * - each lane
     - 3,390
     - 38,972
     - 3,397
     - 39,231
   * - ``u_energy``
     - 7,598
     - 94,382
     - 7,700
     - 98,174
   * - ``u_sum_output``
     - 3,064
     - 63,157
     - 2,257
     - 56,454
   * - ``u_window``
     - 2,765
     - 41,927
     - 2,788
     - 43,677
   * - ``u_kernel_buffer``
     - 2,005
     - 50,987
     - 2,005
     - 50,987
   * - ``u_ingress``
     - 1,086
     - 26,651
     - 1,086
     - 26,651
   * - ``u_sequencer``
     - 872
     - 15,870
     - 851
     - 15,681
   * - ``u_store``
     - 387
     - 15,805
     - 387
     - 15,805
   * - total
     - 27,961
     - 425,893
     - 30,676
     - 464,552

.. list-table:: Top
   :header-rows: 1

   * - unit
     - cells, 1.2
     - area um2, 1.2
     - cells, 1.3
     - area um2, 1.3
   * - ``u_normalizer``
     - 12,140
     - 153,995
     - 20,339
     - 248,965
   * - ``u_column_merge0`` and ``1``
     - 10,543
     - 252,007
     - 10,542
     - 252,006
   * - ``u_peak_fit``
     - 6,088
     - 95,391
     - 6,321
     - 97,525
   * - ``u_center_merge``
     - 2,047
     - 32,902
     - 2,047
     - 32,902
   * - ``u_link_ingress``
     - 931
     - 26,352
     - 931
     - 26,352
   * - other units
     - 2,397
     - 52,823
     - 2,390
     - 52,710
   * - total
     - 34,146
     - 613,470
     - 42,570
     - 710,460

The fourth lane adds 39,231 um2. The sum output keeps eight entries at both
lane counts and came out 807 cells smaller at 4 lanes, where its pointers
step by four in eight; that cause was not traced further. The second normalizer
pipe adds 8,199 cells at the top. The specification's planned sizes at 4
lanes follow from these figures: about 31,000 cells an engine and 42,600 at
the top. The sign-off size check holds each level to 1.5 times its locked
plan (41,000 and 34,000 cells), which both figures meet.
