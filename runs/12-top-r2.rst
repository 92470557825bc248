Top r2: denser upper mesh, slew margin, and the ECO stage
=========================================================

Run r2 rebuilt the top from synthesis on the p6 views with the fixes for
r1's two sign-off misses (5704712): M8 and M9 straps of 2 um every 7.2 um
for each rail instead of 1.6 um every 21.6 um, M7 straps every 5.4 um, the
strip's M6 straps at 0.544 um, repair aiming 25% under the slew limit, and
a scripted ECO stage between route and final. The feed points were written
again from the new grid (each pad now feeds two straps of its net).

.. list-table::
   :header-rows: 1

   * - Stage
     - r1
     - r2
   * - clock tree: setup at SS, hold at FF
     - +0.01 ps, +19.9 ps
     - +0.14 ps, +19.8 ps
   * - clock insertion at SS, skew (flow's report)
     - 449.6 ps, 48.2 ps
     - 446.2 ps, 50.8 ps
   * - global route, after repair
     - -8.7 ps
     - -26.2 ps, no overflow
   * - detailed route
     - 48 min, 0 violations
     - 52 min, 0 violations
   * - ECO round
     - (no stage)
     - 0 pins over the slew limit, no setup violation, nothing changed
   * - final, flow's report: setup, hold
     - +13.4 ps, met
     - +15.5 ps, met
   * - flow's own IR estimate
     - 1.60%
     - 0.87%

The first sign-off run of r2 passed electrical (no pin over the slew limit)
and ir, which had failed on r1, together with placement, design, size,
structure, parasitics, corners, grid, equivalence, bench, crossings,
coverage, macros, gate simulation, exceptions, constraints, clocks, SDC,
RTL, power and mutants. It failed three others:

.. code-block:: text

   FAIL  slack    output_setup/func/SS: -0.011125 ns, u_tile_r1c2/scan_out[0] to scan_out[24]
   FAIL  routing  rules/Min_Area/M2: 22013 ... (and corner and end-of-line spacing on M2 to M6)
   FAIL  lvs      gds/wires: 3 wires, vias or pins of the database are missing from the GDS

The routing and LVS failures came from the ECO stage itself. It extracted
parasitics in the session that then wrote ``5_route.odb``, and
``extract_parasitics`` drops the router's patch shapes, so thousands of
minimum-area patches were gone. The extraction now runs in a session of its
own, and a round with nothing to fix copies the routed database unchanged
(9a4e938). We stopped that sign-off run during DRC, ran the fixed ECO stage
on r2's route (the copy is byte-identical to ``5_3_fillcell.odb``) and the
final stage again; this database is r2 from here on.

The scan_out miss is real. The flow read scan_out with the same four-cycle
exception as scan_in, so no stage repaired its functional 400 ps output
budget; r1 met it by chance. The exception is now on scan_in only
(056555b), which takes effect at the next synthesis of the top.

While r2's views were written, a make target that depends on the whole top
chain started synthesis and placement again in ``build/cse`` because the SDC
had just changed. It was stopped after global placement began; the files of
synthesis, floorplan and the first placement steps in the build folder come
from that partial rerun, and everything from ``3_3_place_gp.odb`` on is r2's.
Sign-off's synthesized netlist (``1_2_yosys.v``, read by the size check) is
therefore that rerun's: the same RTL and views, with the new SDC.
The top's stamps also hashed file paths, so a top built in another folder
and moved counted as changed; they now hash content only (bd34ea9).

Sign-off of r2 on the re-finalled database (``signoff run signoff/cse.toml
--record``, 13 cores) gives slack OPEN on the one listed scan_out miss and
passes placement, size, design, structure, equivalence, bench, parasitics,
electrical (no pin over the slew limit), grid, crossings, corners,
coverage, macros, gate simulation, exceptions, constraints, clocks, SDC,
RTL, power, mutants, routing and ir:

.. code-block:: text

   ir drop/VDD 0.91% (6.4 mV), drop/VSS 1.04% (7.3 mV), limit 2.5%, at the 320 points of each rail

LVS passes on it (r2's first database had failed on three patch shapes).
The own checks on the same database:

.. code-block:: text

   FLAT TIMING FAIL 1 items: setup ss func -17.42 ps at port scan_out[24] (inside tiles +15.59,
     tile to tile +312.99, strip to tile +51.74, strip +15.49); hold ff func +8.94 ps;
     insertion 420.9 ps at SS, skew 70.9 ps across the block
   NEIGHBOUR ROUTES PASS 700 nets, worst 10.720 um, channels at most 9.990 um
   PIN ORDER PASS, FLOORPLAN PASS cse: 9 checks, SCAN SHIFT PASS top: 4 chains
   VT MIX PASS top: SLVT 4,114 of 27,073 cells (15.2%)

The whole run ends SIGNOFF OPEN: 28 checks pass, DRC among them (226 of
1,128 windows, 41 minutes on 13 cores, no marker outside the rules that
stock blocks break), and slack is open on the listed scan_out item. Its
figures replace r1's in ``runs/signoff.csv``: setup -11.1 ps (that one
port), hold +8.9 ps on the top's own registers, clock latency 346.9 ps and
skew 40.6 ps over them, port skew 17.8 ps, power 182.7 mW, IR 1.04%.

