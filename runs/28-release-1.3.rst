Release 1.3: the streamer's count of complete sets (tile p12, top r9)
====================================================================

Release 1.3 is one ``make release`` of ae08c06 from a fresh clone, with
``build/`` a link to an empty cache folder, at 8 threads a flow on the
15-core machine, started at 05:49 UTC.

Against 1.2 (f20634a) the RTL changes only in the streamer's count of
complete sets and in how three counters of the strip are sized
(``27-streamer-count.rst``), and ``constraints/cse_tile.sdc`` only in its
comment on ``scan_en``. The flow, the limits and the specification's
targets, budgets and margins are those of 1.2. The metal-only rehearsal of
1.2 is no longer part of the build (it runs at 5543625 on 1.2's databases),
and the two rehearsal rows of ``runs/signoff.csv`` stay as 1.2's rehearsal
wrote them.

Sign-off
--------

Both levels give SIGNOFF PASS in the record runs (tile 27 checks, top 29)
and at the release bars (tile 28, top 30).

.. code-block:: text

   SIGNOFF PASS cse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record runs rewrote ``runs/signoff.csv`` with every figure of both levels
equal to 1.2's, to the last digit that the file keeps. Only the order of the
rehearsal's rows changed. The top's ECO stage made the same one change as in
1.2, on the same instance:

.. code-block:: text

   [INFO FLW-0994] ECO: wire6915/A 314.7 ps of 320, driver place6333 BUFx3_ASAP7_75t_L to BUFx10_ASAP7_75t_L, now 256.0 ps

.. list-table:: Record runs, 1.2 (p11, r8) and 1.3 (p12, r9)
   :header-rows: 1

   * - Figure
     - tile 1.2
     - tile 1.3
     - top 1.2
     - top 1.3
   * - setup at SS
     - +6.3 ps
     - +6.3 ps
     - +6.4 ps
     - +6.4 ps
   * - hold at FF
     - +10.4 ps
     - +10.4 ps
     - +5.8 ps
     - +5.8 ps
   * - static drop (worse rail)
     - 0.33%
     - 0.33%
     - 1.32%
     - 1.32%
   * - power (TT, workload)
     - 16.95 mW
     - 16.95 mW
     - 184.34 mW
     - 184.34 mW
   * - placed cells
     - 37,556
     - 37,556
     - 27,794
     - 27,794
   * - clock slew at TT
     - 19.8 ps
     - 19.8 ps
     - 55.4 ps
     - 55.4 ps
   * - clock skew / port skew (sign-off)
     - 21.9 / 12.9 ps
     - 21.9 / 12.9 ps
     - 56.1 / 31.0 ps
     - 56.1 / 31.0 ps

One figure of the top moved, in the function checks. Its mutant draw changed
with the streamer's RTL and caught 29 of 30 (1.2: 30 of 30). The survivor is
the tile's drain shift enable stuck at 1 (``rtl/cse_tile.sv:323``), which the
top's bench cannot see at its ports and which sign-off proved equivalent at
the top in 1.1. It stays among the known weaknesses. The control draw caught
20 of 20, and the tile's draw all of its mutants.

The bench of this run is ae08c06's, with ten runs. The runs added after it
(``+test=held_ready``, ``+test=latency_worst``) and the bench's latency check
were run later, at a9b9541, by sign-off's ``bench`` and ``gatesim`` checks
alone on this run's netlists (15 and 24 items passed). That run is not part
of the release.

Own checks
----------

Every own check passed, and every bad case failed as it must, with the
figures of 1.2: flat timing setup +6.40 ps at SS (ports +28.47 ps, inside
tiles +19.43 ps), hold +5.81 ps at FF, insertion 441.8 ps, block skew 96.1 ps
with the SRAM clock pins; model accuracy -13.12 ps at SS and -4.68 ps at FF;
slew margin 276.21 ps (86.3%) at ``scan_in_18_pin/A``; neighbour routes 700
nets, worst 10.912 um; scan shift through 36 chains of 29,989 flops; Vt mix
0.5% and 15.0% SLVT; latency 7 cycles; the reset simulation, floorplan, pin
order and spare cells. The hand-off accuracy passed with the figures of 1.2 (block +5.82 ps at SS, -3.22 ps at FF), and clock arrival, port reference (R = 349.87 ps, R_FF = 190.84 ps) and power at three corners (top 161.5 / 184.3 / 234.1 mW) gave 1.2's figures.

Wall times
----------

From ``build/signoff_times.txt``. The machine ran slower than for 1.2: the
tile's flow took 63 min (1.2: 36 min) and the top's 119 min (1.2: 64 min),
with a CI run and short bench runs beside the tile's flow.

.. code-block:: text

   05:49:40  make release at ae08c06
   06:52:33  cse_tile-final 3773 s
   07:17:14  signoff-cse_tile (record) 1286 s
   07:39:35  release-cse_tile 1341 s
   08:55:09  cse-final 7161 s
   09:50:48  signoff-cse (record) 3236 s
   10:00:41  handoff-accuracy 1635 s
   10:43:57  release-cse 3189 s, make release end status 0

The whole run took 4 h 54 min.
