Edges at the tile inputs: scan data repeaters and the view sessions' input edge
===============================================================================

Both levels' views are written with an ideal edge at every input, so a tile
input that sees a slow edge at the top is timed too early by the view. On the
1.0 build this made the block's view up to 49.42 ps optimistic at SS setup on
the upper tiles' ``scan_in`` ports, and left the tile view at +14.95 ps on the
feedthrough against the new bar of +15 ps (``make handoff-accuracy``). We
measured both cases on the 1.0 databases, fixed the first in the top's layout
and the second in the view sessions, and tried the layout fix on the 1.0
inputs through the final stage. Release 1.1 (``20-release-1.1.rst``) carries
both.

Scan data at the tile pins
--------------------------

Each tile chain ran from its port to the tile's ``scan_in`` pin through one
``BUFx2`` near the port. The flow's constraints give ``scan_in`` a four-cycle
setup, so repair left the long routes to the upper tiles unbuffered. We timed
the 1.0 netlists flat at SS in ``func`` (both netlists, the tile's SPEF on every
instance, the ``flat_timing.tcl`` reading) and compared each pin with the tile
alone in the view's reading, where the input edge is 0 ps and the tile-alone
sums reproduce the derated view's arcs to 0.01 ps.

.. list-table:: ``scan_in`` at the tile pins, 1.0, SS (ps)
   :header-rows: 1

   * - Pins
     - Flat edge at the first cell
     - View's edge
     - View optimistic by
     - Extra delay of the tile's first cell
   * - lower row, ``scan_in[0..15]``
     - 40 to 116
     - 0
     - +9.8 to +19.4
     - +12.5 to +22.2
   * - upper row, ``scan_in[16..31]``
     - 12 to 372
     - 0
     - +0.9 to +50.1
     - +3.6 to +54.2
   * - worst, ``u_tile_r1c0/scan_in[3]`` (port ``scan_in[19]``)
     - 359 / 353
     - 0
     - +50.06
     - +52.78

The first cell is a hold buffer on the chain input. The register's own setup
check does not change (the hold buffers restore the edge before ``SI``), and
the tile's clock tree is 3.6 to 3.9 ps longer flat, which takes a little off.
The two upper chains that already had a 12 ps edge agreed within 1.2 ps. The
worst edge, 372 ps at ``u_tile_r1c0/hold2969/A``, is over Liberty's 320 ps
limit. Only a flat run sees it, because the view's pin carries no slew limit.

``flow/cse/reset_tree.tcl`` now treats each of the 32 tile chains like the
reset and scan enable trees: a ``BUFx6f`` at the port, a ``BUFx6f`` repeater at
the top of the strip below the pin for the upper row, and a ``BUFx4f`` two
microns below the tile pin, with the 80 new nets kept out of repair and routed
on the clock layers. The global router takes the upper repeater's net up the
nearest vertical channel rather than over the lower tile, which leaves 156 to
203 ps at the upper pin buffers' inputs. That is inside the 288 ps margin, and
the edge at the tile pin stays sharp.

.. list-table:: Worst edge at the tile pins, SS, top database with the tile view (ps)
   :header-rows: 1

   * - Stage
     - ``scan_in`` lower row
     - ``scan_in`` upper row
     - ``rst_n``
     - ``scan_en``
   * - 1.0, placement
     - 92.6 to 157.2
     - 19.5 to 216.6
     - 15.8 to 17.3
     - 11.3 to 12.4
   * - 1.0, final SPEF
     - 48.4 to 116.0
     - 12.4 to 372.0
     - 14.4 to 16.4
     - 9.8 to 11.7
   * - repeaters, placement
     - 10.6 to 13.2
     - 12.0 to 12.9
     - 15.7 to 17.4
     - 11.2 to 12.3
   * - repeaters, global route
     - 10.6 to 12.9
     - 15.7 to 17.6
     - 15.4 to 18.4
     - 10.9 to 12.6

The trial ran the top from placement on the 1.0 synthesis and tile views. It
added 80 cells and removed 32, and hold repair put no cell on the chains.
Global route had no overflow, with setup at -2.30 ps on one ``u_feeder`` path
(+0.01 ps in 1.0) and hold at +20.02 ps. We then let it run through detailed
route, the ECO stage (still without its new slew margin) and the final
stage. The ECO stage read +18.89 ps setup and +9.18 ps hold after its round,
and repaired one scan enable net in ``u_feeder`` whose 28 ``SE`` pins had
routed to 320 to 337 ps. ``make slew-margin`` on that database passes the top
at 278.38 ps worst (87.0%, ``u_streamer/_6289_/B``), with every ``scan_in`` net
under the margin. ``make floorplan-top`` passes on its placement, and the
placement report finds the 700 tile-to-tile nets free of top-level cells.
Flat timing, the neighbour routes and sign-off were not run on the trial.

The view sessions' input edge
-----------------------------

With ``scan_in`` fixed, the tile view's worst SS setup optimism was on the
feedthrough from the strip through ``u_tile_r0c0`` to ``u_tile_r1c0``
(``ft_bcast_north_data[60]``, +14.95 ps). The strip drives ``ft_bcast_south``
with weak inverters (``u_replay/_2945_`` is an ``INVx1``), so the feedthrough's
first buffer sees a 64 ps edge where the view assumes 0. On the tile alone
that edge adds 16.19 ps to the feedthrough, which accounts for +14.32 ps of
the difference. The output slew tables agree with flat within 0.2 ps, and the
top's clock to ``u_tile_r1c0`` adds +0.56 ps.

.. list-table:: Input edge at the tiles' own cells, flat, 1.0 (ps, min / median / max)
   :header-rows: 1

   * - Inputs
     - SS
     - FF
   * - ``bcast_west``
     - 6.4 / 17.4 / 22.5
     - 6.6 / 9.3 / 22.8
   * - ``drain_east``
     - 3.0 / 19.6 / 22.5
     - 3.1 / 9.8 / 14.2
   * - ``ft_bcast_south`` (``u_tile_r0c0``, from the strip)
     - 41.4 / 47.6 / 64.0
     - 19.2 / 21.8 / 29.2
   * - ``bcast_south``, ``u_tile_r1c0`` (through the feedthrough)
     - 11.5 to 16.5
     - 6.2 to 9.0
   * - ``ft_drain_north``
     - 20.5 / 21.7 / 27.7
     - 10.3 / 10.9 / 14.0
   * - ``rst_n``
     - 14.5 / 15.4 / 16.5
     - 8.4 / 8.9 / 9.6
   * - ``scan_en``
     - 9.8 / 10.5 / 11.7
     - 5.4 / 5.8 / 6.4
   * - ``clk``
     - 20.7 / 20.9 / 21.4
     - 16.9 / 17.3 / 17.9

``constraints/cse_tile.sdc`` now gives the view sessions a late edge of 30 ps
at every input other than the clock and 70 ps at ``ft_bcast_south``. Early
edges stay ideal, which is the safe side for hold. The flow's and sign-off's
readings of the file are unchanged (``write_sdc`` of each reading compared).
We regenerated the three views from the 1.0 tile database and ran the
model-accuracy sessions on them:

.. list-table:: Tile view less flat slack over the 699 paths, 1.0 database (ps)
   :header-rows: 1

   * - Views
     - SS most optimistic
     - SS most pessimistic
     - FF hold range
   * - ideal input edges
     - +14.95
     - +4.77
     - -4.63 to -1.01
   * - 30 ps, 70 ps at ``ft_bcast_south`` (kept)
     - +3.97
     - -13.49
     - -4.62 to -1.01
   * - 70 ps also at ``bcast_south``
     - +3.97
     - -22.77
     - -4.62 to -1.01

``bcast_south`` cannot be made safe with one edge, since one abstract sees 41
to 64 ps in ``u_tile_r0c0`` and 11 to 16 ps in ``u_tile_r1c0``, and 70 ps there
breaks the 20 ps pessimism bar. The strip's paths into ``u_tile_r0c0``'s
``bcast_south`` therefore stay up to +2.68 ps optimistic. They have about
400 ps of slack, and a stronger strip driver for the row head's broadcast
would remove the remainder. The rest of the +3.97 ps (``ft_drain_north`` and
the tile-to-strip paths) looks like the tile's 21 ps clock edge against the
view's ideal one, which we left alone because it would change the clock arcs
that the top's tree is balanced against.

Not run
-------

The regenerated views were timed with the project's scripts called directly
at one thread, not through ``make model-accuracy``. The derate step's bad-case
fixture (``tests/cases/derate_views_ff_arrivals.txt``) was taken with ideal
edges. It still fails as it must, but its late figures no longer match a
fresh session.
