Slew and capacitance margin
===========================

Release 1.0 passed sign-off's electrical check with the top's worst data slew
at 313 ps against Liberty's 320 ps, after an ECO stage that repaired slew on
extracted wires with no margin. The specification now asks for every pin at
most 90% of its slew limit at SS (288 ps) and every net at most 90% of its
capacitance limit, on each level's routed and extracted database.
``make slew-margin`` measures it in one OpenROAD session a level, at SS, in
``func``, and gives every pin the 320 ps limit of the cells, because a tile's
input pin in the top's database carries none of its own. Its bad case (one
``BUFx2`` driving four flops through 86 fF) runs in CI.

On the 1.0 databases the check fails at both levels:

.. list-table:: Nets over 90% in 1.0, SS
   :header-rows: 1

   * - Level
     - Net
     - Driver, fanout, routed wire
     - Worst
     - Cause
   * - top
     - ``u_collector/net6466`` (32 pins)
     - ``BUFx5``, 75, 98.7 um
     - 313.05 ps, 97.8% (``u_collector/_1655_/A``)
     - high fanout on a long net
   * - top
     - ``u_streamer/_1678_``
     - ``NAND2x1``, 1, 70.8 um
     - 95.7%
     - weak driver on a long net
   * - top
     - ``net2791``, ``net2801``, ``net2803``, ``net2804``
     - ``BUFx12f`` repeater, 1, 209 to 250 um
     - 372.02 ps, 116.3% (``u_tile_r1c0/scan_in[0]``)
     - long wires into the upper tiles' ``scan_in`` pins
   * - tile
     - ``scan_enable_2_5_net`` (33 pins)
     - ``BUFx6f``, 82, 72.8 um
     - 302.72 ps, 94.6%
     - scan enable leaf net, 213 ps estimated at placement and 287 ps at global route

No net reached 75% of its capacitance limit at either level, and clock pins
stay under 30% (25.9% at the top, 14.4% in the tile).

Fixes
-----

- The top's ECO stage (``flow/cse/eco.tcl``) runs ``repair_design`` with
  ``-slew_margin 15 -cap_margin 10`` on the extracted wires. The nets that it
  changes have only estimated wires in that session, hence 15% rather than
  10%. Its FLW-0980 lines also count the pins over 90%.
- The tile's placement and global-route repair keeps 20% (``SLEW_MARGIN`` in
  ``flow/cse_tile/place.mk``). It has no ECO stage, and the scan enable leaf
  nets grew by about 16 ps from global route to routing.
- The ``scan_in`` nets are fixed by the repeaters of
  ``17-tile-input-edges.rst``, since they are kept out of repair.

Trial on the 1.0 databases
--------------------------

The top's ECO and final stages were rerun on 1.0's routed top at 3 and 4
threads, and the tile from global placement through global route at one
thread. The ECO log of the top:

.. code-block:: text

   [INFO FLW-0980] ECO: 3 pins over their slew limit, 38 over 90% of it, 0 drivers over 90% of their capacitance limit
   [INFO RSZ-0038] Inserted 4 buffers in 8 nets.
   [INFO FLW-0980] ECO: after repair, 3 pins over their slew limit, 6 over 90% of it, 0 drivers over 90% of their capacitance limit (changed nets by estimate)
   [INFO FLW-0981] ECO: 4 cells added, 0 moved or resized, 8 nets to route again

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 1.0
     - Trial
   * - top, worst data pin on the strip's own nets
     - 313.05 ps, 97.8%
     - 259.35 ps, 81.0% (``u_axis_in/_1087_/A``)
   * - top, pins over 90%
     - 38 on 6 nets
     - 4, all on the upper tiles' ``scan_in`` nets
   * - top, flow setup / hold after the ECO round
     - +11.40 / +8.41 ps
     - +11.40 / +8.89 ps
   * - tile, worst slew at global route
     - 308.2 ps, 264 pins over 288 ps
     - 247.6 ps, none over 288 ps
   * - tile, global route setup / hold
     - +0.47 / +15.00 ps
     - +0.0001 / +15.06 ps

Detailed routing after the ECO ended with no violation after 31 minutes at
three threads. The tile was not routed in the trial, so its routed slew was
first measured in release 1.1. The ECO stage in this trial was stopped once
by an edit to its script while it ran, after it had written its database,
and its stamp was then written by hand, so the trial's own files are not a
clean record.
