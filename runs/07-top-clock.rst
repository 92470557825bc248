Top clock tree
==============

The tile's views changed after run t3, so the top was synthesized and placed
again on the views of the p5 placement (run t4: setup +10.8 ps at SS, hold
-14.1 ps at FF before any tree). The flow's own reading of the SDC, where
scan_en is free, now gives scan_en a four-cycle setup check, because it only
changes at the 5 ns shift period and was otherwise timed at 889 ps.

Structure
---------

``flow/cse/clock_trunk.tcl`` finds everything by query. A centre buffer sits
at x = 230 um in the band between the SRAM tops and the lower row, and drives
two branch buffers under the outer vertical channels (x = 113.8 and 347.1 um).
Each branch drives one buffer for the lower pair of tiles and one in the
channel between the rows for the upper pair, and a BUFx24 sits FIRM at the
same depth under every tile's clk pin, 58.3 um from its branch. Two channels
reach all eight pins at equal distance, so the middle vertical channel carries
no clock. The strip's 2,941 registers get their own tree (157 buffers in six
levels), and the four SRAMs' clock pins move onto its nearest leaves after it
is built. ``post_cts.tcl`` then balances the strip against each tile pin plus
the latency inside the tile from its view, reads the SDC again with the tree
built, and repairs setup and hold without touching tile-to-tile nets.

Runs
----

c1 left the pin buffers to the detailed placer, which put u_tile_r0c0's buffer
1.6 um lower than the others, beside the head registers. With 1,331 fF on the
tile's clk pin each micron cost about 25 ps, so u_tile_r0c0 came 53 ps late,
and the balance used SS alone (skew 57.9 ps at SS, 126.7 ps at FF). A scratch
trial that set the pin buffers FIRM on the nearest free site put one 7.6 um
away and missed hold by 191 ps on a dont_touch tile net, so it was dropped.
c3 keeps every pin buffer at one depth and balances both corners.

.. list-table:: c3, with repair at global route
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Strip registers, arrival
     - 879.0 to 930.6 ps
     - 519.4 to 567.6 ps
     -
   * - Tile clk pins, lower / upper row
     - 714.5 to 715.9 / 733.6 to 734.8 ps
     - 534.2 to 535.6 / 551.8 to 553.0 ps
     -
   * - Latency inside the tile (view)
     - 110.4 ps
     - 53.4 ps
     -
   * - Insertion
     - 930.6 ps
     - 606.4 ps
     - 595 ps
   * - Skew
     - 105.8 ps
     - 87.0 ps
     - 100 ps
   * - Neighbouring tiles
     - 19.1 ps
     - 17.6 ps
     - 40 ps
   * - Strip to u_tile_r0c0 / u_tile_r1c0
     - 75.5 / 56.6 ps
     - 50.4 / 67.8 ps
     - 40 ps

Setup at global route is -35.9 ps (TNS -816.6 ps, 47 endpoints, worst into
u_tile_r1c3's rst_n), hold +3.9 ps, no overflow. The congestion between the
result banks is as at t3: two bands mostly 60 to 90%, a few bins near 100%.

Cause and next step
-------------------

The views come from the tile's placed database, with no clock tree inside, so
each tile's clk pin shows 1,331 fF and the BUFx24 in front of it slows by a
factor of 1.46 from FF to SS, while the strip's chain slows by 1.67. No chain
length lines up both corners, and the 32 buffers that the balance puts ahead
of the strip's tree, with the 4,338 hold buffers that follow, make the
insertion miss. The views of the routed tile (its own tree, 27.9 ps of skew,
about 225 ps of latency at SS) are written and are the next input: with a
small clock pin load the trunk should need most of that chain no more.

Global route also reported 8 slew and 8 capacitance violations, which we take
to be the eight tile clk pins (about 895 ps of slew into 1,331 fF); they were
not listed one by one. The antenna repair found nothing, but neither the tile
nor the SRAM LEF carries antenna values. Detailed routing of c3 was started
and had not finished when this record was written.
