Runs
====

Every flow run that decided something, with the record that explains it.
Slack is in ps at SS for setup and at FF for hold, after the stage named.
Area is the placed instance area with taps, as the flow reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - p1
     - cse_tile
     - placement
     - -387.3
     - -320,488
     - -1.6
     - not routed
     - not routed
     - 5,093
     - ``04-tile-placement.rst``
   * - p2
     - cse_tile
     - placement
     - -170.5
     - -4,058
     - -1.9
     - not routed
     - not routed
     - 4,609
     - ``04-tile-placement.rst``
   * - p3
     - cse_tile
     - placement
     - -192.0
     - -5,516
     - -1.5
     - not routed
     - not routed
     - 4,608
     - ``04-tile-placement.rst``
   * - p4
     - cse_tile
     - placement, views
     - -88.4
     - -2,867
     - -2.1
     - not routed
     - not routed
     - 4,617
     - ``04-tile-placement.rst``
   * - p5
     - cse_tile
     - placement, views
     - +5.6
     - 0
     - -2.0
     - not routed
     - not routed
     - 4,614
     - ``06-tile-close.rst``
   * - p5 CTS
     - cse_tile
     - clock tree, repair
     - +0.3
     - 0
     - +13.7
     - not routed
     - not routed
     -
     - ``06-tile-close.rst``
   * - p5 GRT
     - cse_tile
     - global route
     - +0.04
     - 0
     - +14.1
     - 0
     - not routed
     -
     - ``06-tile-close.rst``
   * - p5 final
     - cse_tile
     - detailed route, GDS, views
     - +8.9
     - 0
     - +3.1
     - 0
     - 0 (router)
     - 4,883
     - ``06-tile-close.rst``
   * - t1
     - cse
     - placement
     - -107.3
     - -10,794
     - -15.0
     - not routed
     - not routed
     -
     - ``05-top-placement.rst``
   * - t3
     - cse
     - placement, trial global route
     - -15.3
     - -29.0
     - -15.4
     - 0 (trial, before clock tree)
     - not routed
     - 2,928 (strip logic)
     - ``05-top-placement.rst``
   * - t4
     - cse
     - placement on p5 placed views
     - +10.8
     - 0
     - -14.1
     - not routed
     - not routed
     -
     - ``07-top-clock.rst``
   * - c1
     - cse
     - clock tree, global route (stopped)
     - -9.3
     - -16.6
     - +2.9
     - 0
     - not routed
     -
     - ``07-top-clock.rst``
   * - c3
     - cse
     - clock tree, global route with repair
     - -35.9
     - -816.6
     - +3.9
     - 0
     - routing
     -
     - ``07-top-clock.rst``
   * - c4
     - cse
     - clock tree, global route, on p5 final views
     - -0.30
     - -0.34
     - +20.0
     - 0
     - routing
     -
     - ``08-top-on-routed-tile.rst``
   * - p6
     - cse_tile
     - detailed route, GDS, views, sign-off (PASS)
     - +15.6
     - 0
     - +12.1
     - 0
     - 0 (deck)
     - 4,860
     - ``10-tile-signoff.rst``
   * - r1
     - cse
     - detailed route, GDS, sign-off (FAIL: slew, IR)
     - +13.4
     - 0
     - +11.8 (flat)
     - 0
     - 0 (router)
     -
     - ``11-top-route-signoff.rst``
   * - r2
     - cse
     - detailed route, ECO, GDS, sign-off (scan_out miss listed)
     - +15.5
     - 0
     - +8.9 (flat)
     - 0
     - 0 (router)
     -
     - ``12-top-r2.rst``
   * - p6 (clean)
     - cse_tile
     - rebuilt from a fresh clone, sign-off PASS
     - +15.6
     - 0
     - +12.1
     - 0
     - 0 (router)
     - 4,860
     - ``14-clean-build.rst``
   * - r3a
     - cse
     - global route (stopped in detailed route)
     - -192.9
     - -1,320.7
     - +19.8
     - 0
     - not routed
     -
     - ``13-top-reset-tree.rst``
   * - r3b
     - cse
     - global route
     - -36.2
     - -134.9
     - +20.0
     - 0
     - not routed
     -
     - ``13-top-reset-tree.rst``
   * - r3c
     - cse
     - global route
     - -29.5
     - -171.1
     - +20.0
     - 0
     - not routed
     -
     - ``13-top-reset-tree.rst``
   * - r3d
     - cse
     - global route
     - +0.1
     - 0
     - +20.0
     - 0
     - not routed
     -
     - ``13-top-reset-tree.rst``
   * - r3d final
     - cse
     - detailed route, ECO, GDS, sign-off PASS (flat timing misses by 0.42 ps)
     - +0.6
     - 0
     - +9.7
     - 0
     - 0
     - 3,354
     - ``14-clean-build.rst``
   * - p6 (release)
     - cse_tile
     - ``make release`` at 9c84a04: detailed route, GDS, views, sign-off --record and --release (PASS)
     - +15.6
     - 0
     - +12.1
     - 0
     - 0
     - 4,860
     - ``15-release.rst``
   * - r4
     - cse
     - ``make release`` at 9c84a04: r3d's inputs with the ECO round's port margin; detailed route, ECO (5 cells to SLVT), GDS, sign-off --record and --release (PASS), every own check passes
     - +12.4
     - 0
     - +9.7
     - 0
     - 0
     - 3,354
     - ``15-release.rst``
   * - r4 trial
     - cse
     - r4's inputs with the scan data repeaters, from placement to GDS on 1.0's synthesis and tile views, ECO without its new margin (trial, not signed off)
     - +18.9
     - 0
     - +9.2
     - 0
     - 0
     - not read
     - ``17-tile-input-edges.rst``
   * - p7
     - cse_tile
     - ``make release`` at 9ab1290: 20% slew margin in repair, views with early FF delay arcs and a 30 ps input edge; GDS, sign-off --record and --release (PASS)
     - +11.0
     - 0
     - +11.0
     - 0
     - 0
     - 4,869
     - ``20-release-1.1.rst``
   * - r5
     - cse
     - ``make release`` at 9ab1290: p7's views, scan data repeaters, ECO with 15% slew margin (5 cells to SLVT, 2 buffers); GDS, sign-off --record and --release (PASS), every own check and the hand-off accuracy pass
     - +15.2
     - 0
     - +8.1
     - 0
     - 0
     - 3,374
     - ``20-release-1.1.rst``
   * - p8
     - cse_tile
     - ``make release`` at 560cb31 (release 1.2 attempt): spare cells; GDS, sign-off (FAIL on ir, 0.528% VDD)
     - +12.3
     - 0
     - +9.6
     - 0
     - 0
     - 4,935
     - ``24-release-1.2-attempt.rst``
   * - r6
     - cse
     - ``make release`` at 560cb31 (release 1.2 attempt): spare cells, p8's views; GDS, sign-off by hand (FAIL on clocks, 125 ps clock slew at TT on a leaf stretched by spare flops)
     - +6.4
     - 0
     - +7.4
     - 0
     - 0
     - 3,410
     - ``24-release-1.2-attempt.rst``
   * - p9 trial
     - cse_tile
     - working build after 2206301: M5 straps every 2.7 um; GDS, sign-off's ir, grid, slack and routing only (PASS, 0.328% VDD)
     - +6.3
     - 0
     - +10.4
     - 0
     - 0
     - not read
     - ``24-release-1.2-attempt.rst``
   * - p10
     - cse_tile
     - ``make release`` at f30f3da (release 1.2, first run): spares, M5 straps every 2.7 um; GDS, sign-off --record (PASS)
     - +6.3
     - 0
     - +10.4
     - 0
     - 0
     - 4,935
     - ``26-release-1.2.rst``
   * - r7
     - cse
     - ``make release`` at f30f3da: spare flops on the built register tree; GDS, sign-off --record (PASS); own slew margin check fails (98.4% at ``wire6915/A``)
     - +6.4
     - 0
     - +5.8
     - 0
     - 0
     - 3,437
     - ``26-release-1.2.rst``
   * - p11
     - cse_tile
     - ``make release`` at f20634a (release 1.2): as p10; GDS, sign-off --record and --release (PASS)
     - +6.3
     - 0
     - +10.4
     - 0
     - 0
     - 4,935
     - ``26-release-1.2.rst``
   * - r8
     - cse
     - ``make release`` at f20634a (release 1.2): ECO stage sizes the driver of a pin over 90% of its slew limit; GDS, sign-off --record and --release (PASS), every own check and the hand-off accuracy pass
     - +6.4
     - 0
     - +5.8
     - 0
     - 0
     - 3,437
     - ``26-release-1.2.rst``
   * - e1
     - cse_tile
     - rehearsal round on p11 at 77e382b (3 spares, 8 nets); GDS, sign-off of the rehearsal with frozen and equiv (PASS)
     - +6.3
     - 0
     - +10.4
     - 0
     - 0
     - 4,935
     - ``26-release-1.2.rst``
   * - e2
     - cse
     - rehearsal round on r8 at 6bc1024 (6 spares, 13 nets); GDS, sign-off of the rehearsal with frozen and equiv (PASS); the first patch at 77e382b failed hold at FF by 4.7 ps
     - +6.3
     - 0
     - +5.8
     - 0
     - 0
     - 3,437
     - ``26-release-1.2.rst``
   * - p12
     - cse_tile
     - ``make release`` at ae08c06 (release 1.3): flow as p11; GDS, sign-off --record and --release (PASS), every figure as p11's
     - +6.3
     - 0
     - +10.4
     - 0
     - 0
     - 4,935
     - ``28-release-1.3.rst``
   * - r9
     - cse
     - ``make release`` at ae08c06 (release 1.3): the streamer's count of complete sets sized for D = 1, flow as r8; GDS, sign-off --record and --release (PASS), every own check and the hand-off accuracy pass, every figure as r8's
     - +6.4
     - 0
     - +5.8
     - 0
     - 0
     - 3,437
     - ``28-release-1.3.rst``

Figures of p6, r1 and r2 from sign-off where it ran: the tile's slack is
sign-off's, the top's setup is the flow's final report and its hold the
flat timing check. The r3d final, p6 (release), r4, p7 and r5 rows are sign-off's
throughout, with the cell area as sign-off reports it. The r4 trial row gives
the flow's ECO round (worst slack after its repair). The r3 global-route rows give the flow's
repair table (worst slack and endpoint TNS) at the end of global route.

Other records: ``28-release-1.3.rst`` (release 1.3), ``27-streamer-count.rst`` (the streamer's count of complete sets at D = 1, and the bench at D = 1 and D = 3), ``26-release-1.2.rst`` (release 1.2, the slew margin fix, the skew and setup read on 1.2, and the rehearsal on the release), ``25-spare-flop-clock.rst`` (tile sign-off with the denser
straps, and the strip's spare flops on the built tree), ``21-rehearsal-function.rst`` (the rehearsal change's
function), ``22-trace-skew-setup.rst`` (the 1.0 to 1.1 skew and setup
moves), ``23-spares-eco-round.rst`` (spare cells and the metal-only round on
the working build), ``16-view-arcs.rst`` (delay arcs of the views),
``18-slew-margin.rst`` (slew margin on the 1.0 databases),
``19-port-reference.rst`` (reference of the port budgets),
``01-tile-synthesis.rst`` (cell count and outline),
``02-throughput-mixed-sets.rst`` (bank segments),
``03-verilator-slice-write.rst`` (a simulator fault in the mutant run),
``09-tile-signoff-timing-layout.rst`` (sign-off's timing, layout and logic
groups on the routed tile).
