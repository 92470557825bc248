Tile placement closed, clock tree and global route
==================================================

Run p5 placed the tile on RTL ca8af26, in which the point positions' reset
value comes from the tile number alone, with two constraint changes and a
reset tree of our own.

* tile_id is tied to constants at the top, so its input delay no longer takes
  the 400 ps of a strip signal.
* rst_n gets 450 ps, derived in the SDC from the strip's distribution
  register and the top's longest routes. That leaves 409 ps inside the tile.
  The placer had strung rst_n's 328 loads on a buffer chain, so a script now
  builds one enlarged port buffer and a leaf buffer per grid cell. On the old
  global placement this alone took the worst rst_n path from -95 to +57 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold at FF
     - Utilization
     - Instances
     - SLVT
   * - p4 placement (before)
     - -88.4 / -2,867 ps
     - -2.1 ps
     - 57.8%
     - 34,695 cells
     - 0%
   * - p5 placement
     - +5.6 / 0 ps
     - -2.0 ps
     - 57.8%
     - 34,677 cells
     - 0%
   * - p5 clock tree and repair
     - +0.3 / 0 ps
     - +13.7 ps
     - 61.0%
     - 36,668 cells
     - 83 cells (0.2%)
   * - p5 global route
     - +0.04 ps
     - +14.1 ps
     - 61.1%
     - 37,938 instances
     - 0.2%, plus 110 Vt swaps

Global route had no overflow (M2 46%, M3 33%). The clock tree is the stock
builder with clock wires estimated on M5 and routed on M4 to M6. Register
latency at SS is 212 to 234 ps (22 ps of skew; ungated registers 212 to
224 ps, gated 227 to 234 ps), and 129 to 139 ps at FF. The insertion of up to
234 ps is over the plan's rough tile share of 200 ps, which leaves the top at
most 361 ps of the 595 ps limit. 1,525 hold buffers went in at the clock tree,
mostly on scan hops.

An earlier trial read hold at FF as -9.2 ps where the flow's repair had
claimed +15 ps. It was not a mix of corners: the same database read -9.15 ps
with FF alone. The flow's clock-tree session estimated clock wires on M5; the
later report used the platform's clock wire, 2.7 times M5's resistance, which
made the ungated registers' long branches about 48 ps late at FF. The report
script now uses the same M5 estimate before routing.

The tightest rst_n path is now into the clock-gate enables, +1.9 ps after the
clock tree, because the gates' own clock arrives about 110 ps early.

Detailed routing
----------------

Detailed routing on M1 to M6 took 42 minutes at 8 threads and ended with no
violation in the router's own report (5_route_drc.rpt). The final database,
GDS, SPEF and the views from it were written. The flow's final report, with
the flow's own extraction:

.. code-block:: text

   6_final setup at slow: worst 8.9 ps, total 0.0 ps
   core 7988.2 um2, cells 4883.1 um2, utilization 61.1%
   cells 36802 (scan flops 3328, buffers and inverters 6128, clock buffers 268), SLVT 186 (0.5%)
   clock latency free registers (2808): 196.7 to 216.3 ps, mean 206.7 ps
   clock latency gated registers (520): 217.1 to 224.6 ps, mean 220.5 ps
   clock skew over all registers: 27.9 ps
   6_final hold at fast: worst 3.1 ps, total 0.0 ps

These are the flow's figures, not sign-off's: the tile's sign-off run on the
routed database is the next check.
