First full-scan synthesis of the tile
=====================================

The plan sized the tile from an estimate of 26,000 cells at about 0.13 um2
each, which gave a first cut of 92 x 64 um. The synthesized tile is larger,
so the outline was derived again from the first full-scan synthesis.

Sizing parameter
----------------

``POINT_DEPTH`` stays at 2. The throughput target of 64 pair evaluations a
cycle needs 8 tiles of 4D points with D = 2, since the engine makes 32D pair
evaluations a cycle. D = 1 would come nearer the cell estimate but would halve
the throughput, so the estimate is missed instead.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Area (um2)
     - Worst stage at SS, ideal clock
   * - first tile RTL, Yosys with a speed-mapping ABC script
     - 45,849
     - 2,909
     - 5,243
     - 729 ps
   * - radix-4 tile RTL (07a5354), plain ABC script
     - 32,690
     - 3,319
     - 3,957
     - 593 ps
   * - the flow's synthesis of 07a5354, hierarchy kept
     - 35,885
     - 3,328
     - 4,406
     -
   * - the same after the swap to SDFH scan flops
     - 35,885
     - 3,328
     - 4,649
     -

The flops are 3,328 DFFHQN swapped to SDFH, and 16 clock gates
(ICGx1_ASAP7_75t_R) sit on the accumulators and shadows.

Outline
-------

At 58% utilization the core needs 4,649 / 0.58 = 8,015 um2. The die is
106.704 x 78.57 um with a core of 104.544 x 76.41 um (58.2% at floorplan).
The width is kept about 28 um over the height, so two rows of four tiles with
10 um channels above a strip of about 55 um give an outline of about
470 x 234 um, twice as wide as tall.

This covers review finding R6: the first cut of 92 x 64 um would have put
4,649 um2 of cells in 5,600 um2 of core (83%).
