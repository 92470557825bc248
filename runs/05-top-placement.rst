Top placement on the tile's views
=================================

The top was placed three times on the trial views of the tile (LEF and
Liberty written from the placed tile of run p4, ideal clock inside the tile),
at 6 threads, both corners loaded. A pass before these used a provisional
abstract with made-up numbers and only served to debug the scripts.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Broadcast at u_tile_r0c0 (arrival / slew)
     - Change
   * - t1
     - -107.3 / -10,794
     - -15.0
     - 184.3 / 73.9 ps
     - first run on the real views
   * - t2
     - stopped
     -
     -
     - repair read the flow's own mode
   * - t3
     - -15.3 / -29.0
     - -15.4
     - 154.3 / 61.4 ps
     - head registers placed by script, setup repair in functional mode

In t1 the head registers were left to global placement and landed 36 to
200 um from the tile pins they serve, and the worst path ran through the input
ready cone (``u_replay/pass_bank`` through the feeder into ``u_axis_in``).
``flow/cse/head_registers.tcl`` now places the 67 broadcast drivers and 65
drain capture registers FIRM on the nearest free sites within 4 um below
u_tile_r0c0's south pins (mean distance 4.8 um), and the broadcast drivers
are SDFHx3, since repair may not resize scan flops. The tile allows 180 ps
for the broadcast to reach its south pins.

t2 repaired setup in the flow's own mode, in which scan_en is free, and
found 2,719 scan-enable endpoints at -408 ps. The repair before detailed
placement now reads the functional mode only, which took t3 to -15.3 ps.

Figures of t3:

* Worst setup path: ``u_reset_sync`` into u_tile_r1c3's rst_n, which the
  tile's view wants within 243 ps because the tile's internal path from rst_n
  took 616 ps at p4. The tile's RTL fix (ca8af26) shortens that path.
* Strip driver to u_tile_r0c0's bcast_south +554.3 ps, through the feedthrough
  to u_tile_r1c0's bcast_south +467.9 ps, upper-row drain through the
  feedthrough to the collector +627.0 ps.
* s_axis inputs +326.4 ps, s_axis_tready +188.9 ps, m_axis outputs
  +315.5 ps, m_axis_tready +162.4 ps, particle bank read +305.3 ps, result
  bank read +374.8 ps.
* Channels 9.936 um between columns and 9.990 um between rows. 700
  tile-to-tile and feedthrough nets, none with a top-level cell.
* The top's own logic is 20,323 placed cells plus 1,328 ties for unused tile
  inputs, against an estimate of 14,000 (ceiling 28,000). The strip's rows
  are 14.2% used.
* A trial global route of this placement, with the clock routed as a signal,
  ended without overflow. Bins between the result banks reach 60 to 90%, a
  few near 100%, in the collector and streamer.
* ``make floorplan-top`` passes its nine checks.

Hold at FF is before any clock tree and its repair, and none of the top's
figures include the tiles' internal clock latency, since the views have none.
