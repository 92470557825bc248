Tile placement
==============

Four placements of ``cse_tile`` at 8 threads, both corners loaded, SS for
setup and FF for hold, with scan flops, clock gates, 5% derates and the
specification's uncertainties. The flow scripts are those committed in
e46883c; the earlier runs used working versions of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile RTL
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Utilization
     - Worst path
   * - p1
     - first RTL
     - -387.3 / -320,488
     - -1.6
     - 52.8%
     - scan_en through an 18-buffer chain
   * - p2
     - 07a5354
     - -170.5 / -4,058
     - -1.9
     - 52.8%
     - rst_n into the position registers, 18 cells
   * - p3
     - 07a5354, die shrunk to 58%
     - -192.0 / -5,516
     - -1.5
     - 57.7%
     - the same
   * - p4
     - 07a5354, views written
     - -88.4 / -2,867
     - -2.1
     - 57.8%
     - tile_id[0] into the position registers, 14 cells

p1 strung the scan enable through a chain of 18 buffers. The enable is now
left open until after global placement and fed by a two-level tree built by
script (8 x 6 grid), which took the worst path from the enable to the reset.

In p2 to p4 the worst paths ran from rst_n and tile_id through the k * scale
adder into the point-position registers, because the reset selected the reset
scale ahead of the multiplier. Register-to-register paths were at +6.1 ps in
p4 (worst: point 5's weight into its product stage, 19 cells). The RTL fix
(ca8af26) takes the reset value from the tile number alone through the reset
multiplexer. tile_id is tied at the top, so its input delay is being set to 0
with that reason.

p4 placed 34,695 cells (4,046 buffers and inverters), no SLVT cells, and four
scan chains of 832 flops each. The feedthroughs take about 82 ps at SS with a
buffer at each pin. Hold at FF is before clock-tree synthesis and its repair.

Sample arcs of the p4 views at SS / TT / FF: clk to bcast_east 241 / 167 /
124 ps, feedthrough 82 / 61 / 49 ps. The views come from the placed database
with an ideal clock, so they hold no clock insertion delay and are estimates.
