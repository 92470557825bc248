Top r3: reset and scan enable trees to the tiles
================================================

On r2, rst_n and scan_en reached the tiles through whatever buffers repair
had strung along the strip. A BUFx2 drove the rst_n pins of u_tile_r0c0 and
u_tile_r1c0, 90 um apart, and one BUFx6f drove scan_en to six tiles. The
path-based accuracy check on r2 read these edges at SS:

.. code-block:: text

   rst_n    84 to 255 ps at the eight tile pins
   scan_en  114 to 885 ps (one buffer for six tiles)

Sign-off's electrical check passed r2 because scan_en is held by case
analysis in both modes, so no edge is propagated on it. The tile views take
their checks at a sharp edge, so these slews made the views up to 29 ps
optimistic on rst_n and up to 110 ps on scan_en.

The fix is a tree for each of the two nets, built by
``flow/cse/reset_tree.tcl`` after global placement, with its nets
dont_touch. It took four global routes of run r3 in the clean build to get
right. Each row below reran only the stages that changed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tree
     - Global route, worst setup at SS
   * - r3a
     - root in the middle channel, one branch in each outer channel, pin buffers
     - -252.6 ps before repair, -192.9 ps after, on ``u_tile_r0c1/rst_n``
   * - r3b
     - the same, tree nets marked as clock nets before global routing
     - -97.0 ps before repair, -36.2 ps after
   * - r3c
     - root at the top of the strip, a side buffer halfway up each outer
       channel, four branches
     - -73.2 ps before repair, -29.5 ps after, on ``u_tile_r0c3/rst_n``
   * - r3d
     - r3c with a repeater halfway to each side, and the reset register
       moved beside the root
     - -81.0 ps before repair (feeder), +0.1 ps after, no violation

In r3a the global router put the long tree nets on M2 and M3. The root net
ran 111 um along the row channel on M2, and the path to u_tile_r0c1 lost
470 ps against its placement estimate. No repair could reach it, because the
nets are dont_touch. Marking the 26 tree nets as clock nets in
``PRE_GLOBAL_ROUTE_TCL`` sends them to M5 to M7 with the clock trunk (the
first try put the marking in ``FASTROUTE_TCL``, which the flow reads only at
the floorplan, and changed nothing).

In r3b and r3c the root net was still the slow part. In r3c it carried
72 fF over 385 um of M5 and M6, with 109 ps of wire to the east side and a
331 ps edge at the side buffer, and the reset register sat at the west end of
the strip, 90 ps of wire from the root:

.. code-block:: text

   u_reset_sync/reset_n$_DFF_P_/CLK   421.0
   wire6865/Y                          552.3
   rst_n_tile_root/A    slew 188.4     614.9
   rst_n_tile_side_east/A  slew 331.2  775.0
   u_tile_r0c3/rst_n                   905.1   slack -29.5

r3d splits the root net with a repeater halfway to each side and places the
reset register and the inverter behind it beside the root. Every tile pin is
now five buffers from the register. At global route the design has +0.1 ps
of setup and +20.0 ps of hold, no overflow, and the worst slew is 82 ps
inside the limit. The scan enable tree has the same shape, from the scan_en
port.

The clean build's tile (the same inputs as p6) came out identical to p6 at
every stage (the flow's design hashes match from placement to detailed
route), and its four views are byte-identical to p6's, so the top's stages
that ran while the tile was being rebuilt read the same views.
