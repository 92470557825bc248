Top r1: first detailed route and sign-off run
=============================================

Run r1 built the top from synthesis on the p6 tile's views (flow of
231f1ab, RTL ca8af26) on 8 threads. A trial of the same flow on the older
p5 views had been routed first on 4 threads (78 minutes of detailed
routing, no violation, setup +16.2 ps after routing), which told us the top
routes cleanly and that detailed routing recovers what global routing
loses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - clock tree and repair
     - +0.01 ps
     - +19.9 ps
     - insertion 449.6 ps at SS, 289.5 ps at FF; skew 48.2 ps; neighbouring tiles within 19.1 ps
   * - global route and repair
     - -8.7 ps
     - met
     - no overflow (M2 11%, M4 10%), 66 hold buffers
   * - detailed route and final
     - +13.4 ps
     - no violation
     - 0 router violations after 48 minutes

The top's stamps were rewritten by hand once after the run, because the
SDC gained the views-only switch for the driving cell, which the flow
never reads.

Sign-off (``signoff run signoff/cse.toml``) passed lock, design, size,
structure, equivalence, crossings, grid, placement, parasitics, slack in
both modes at SS, TT and FF, corners, exceptions, clocks, constraints,
bench, SDC, coverage, power, gate simulation, macros, routing, RTL, LVS,
DRC (226 of the die's 1,128 windows, 67 minutes on 6 cores), mutants and
levels (the tile's run says PASS on the same GDS and RTL). It failed two
checks, so the verdict is SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 82 pins over; worst u_collector/write_data[14]$_DFFE_PP_/SE 0.3769 ns (at most 0.32)
                      slew/func/FF: 172 pins over; worst 0.3925 ns
   FAIL  ir           drop/VDD: 2.7236 % (at most 2.5), 19.1 mV at u_tile_r1c2
                      drop/VSS: 3.3011 % (at most 2.5), 23.1 mV at u_particle_ram_a/u_ram

Its figures went to ``runs/signoff.csv``: setup +13.4 ps and hold +5.6 ps
on the top's own registers (tiles timed by their views), clock latency
346.0 ps and skew 42.2 ps over the top's registers, port skew 14.2 ps,
power 182.7 mW on the workload, coverage 99.7% of lines and 99.6% of
branches, mutants 96.7% with one survivor (``shift | chain_valid[point]``
stuck at 1 in a tile's point, which the top's bench does not tell apart),
and 284,201 logic cells over both levels.

The slew misses sit on nets that repair_design had met on estimated wires:
scan-enable leaves split by repair in the strip (89 pins on one BUFx24) and
the streamer's word registers. The drop comes from the upper mesh. Sign-off
extracts M7 to M9 at 0.4 ohm a square, so a 1.6 um strap costs 0.25 ohm per
um, and the current leaving each bump pad spreads along one strap of its
rail at a time. The fixes, in 5704712, go into run r2: a 2 um M8 and M9
strap of each rail every 7.2 um (the layers allow 2 um at most), M7 every
5.4 um, repair aiming 25% under the slew limit, and a scripted slew ECO
between route and final.

The project's own checks on r1 all passed:

.. code-block:: text

   FLAT TIMING PASS ss_func, ss_shift, ff_func, ff_shift
     setup SS func +13.29 ps (inside tiles +15.59, tile to tile +321.51, strip to tile +53.38)
     hold FF func +11.78 ps (inside tiles +12.19, tile to tile +72.96, strip to tile +56.06)
     insertion 426.2 ps at SS, skew 82.8 ps across the block, 24.8 ps in a tile at most
   NEIGHBOUR ROUTES PASS 700 nets, worst 10.720 um (bcast_upper_data[35]), channels at most 9.990 um
   PIN ORDER PASS 135 stream pins on the south edge in stream order
   FLOORPLAN PASS cse: 9 checks
   SCAN SHIFT PASS top: 4 chains of 735 to 736 flops
   VT MIX PASS top: SLVT 15.3% of 26,880 cells; tile 0.3% of 36,953

The tile view accuracy check was run on the trial top, where the view came
out up to 39 ps optimistic at SS against flat timing. That is listed with its
cause in ``signoff/pending``.
