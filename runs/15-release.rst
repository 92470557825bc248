Release 1.0: one ``make release`` from a fresh clone (tile p6, top r4)
======================================================================

We cloned the repository at 9c84a04 into a new folder, made ``build/`` a link
to an empty cache folder and ran ``make release`` once, on a machine with 15
cores. The one command built both levels from RTL to GDS (8 threads for each
flow), ran ``signoff run ... --record`` on both levels, the project's own
checks, ``make handoff``, and then ``signoff run ... --release`` on both
levels into ``build/signoff_release``. The tile's record run left
``runs/signoff.csv`` unchanged. The top's changed one figure in it,
``setup_slack_ns`` from 0.000611 (r3d) to 0.012418, which is the
``runs/signoff.csv`` committed with this record; nothing else in the work
tree changed.

This is the top's run r4: the inputs of r3d (``runs/14-clean-build.rst``) plus
the ECO round's setup margin on port paths (f8b7514), which r3d needed to close
flat timing. The tile is p6 again: its sign-off figures, its record and its
route picture are identical to p6's.

An earlier release build of 36ec9a4, whose design inputs are the same, ran
the parts of ``make release`` one after another, some started by hand, and
got as far as the top's record run. The machine was replaced during that run
and the build folder was lost with it. The figures we read during that run
(tile sign-off, the top's ECO round, flat timing, model accuracy and the
hand-off) were the same as this run's, but none of its outputs are kept. ``make release`` now runs its parts side by side as their
inputs allow (9c84a04).

We ran four measurements by hand on the same build folder, beside the
later parts of ``make release`` (from 18:16 to 19:15, during the top's flow
and its two sign-off runs): ``make handoff-accuracy``, ``make
cse-port-slack`` and ``make clock-arrival`` at 9c84a04, and ``make
power-corners`` from a second clone of ba82519 (the commit that adds it)
with its ``build/`` linked to the same folder. They shared the machine with
the run, so the wall times below are not those of an idle machine.
``make handoff-accuracy`` depends on ``make handoff``, which found every
file unchanged and wrote ``MANIFEST.csv`` again with the same content. We
also redrew the route pictures (``make cse-route-image``, ``make
cse_tile-image-route``). Both are byte-identical to ``runs/cse_route.png`` and
``runs/cse_tile_route.png``, so the pictures in this folder are this run's.

Wall times
----------

From ``build/signoff_times.txt`` (started 17:07:59 UTC):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Beside it
   * - tile, synthesis to GDS (``cse_tile-final``)
     - 37.7 min (detailed route 18.4 min)
     -
   * - tile views, plain and derated, three corners
     - 1.8 min
     -
   * - top, synthesis to GDS (``cse-final``)
     - 49.1 min (to the end of global route 16.5 min, detailed route
       26.8 min, ECO round 1.3 min, fill, report and GDS 4.2 min)
     - tile record run, then tile release run
   * - top views (``cse-views``)
     - 1.0 min
     -
   * - ``signoff run signoff/cse_tile.toml -j 6 --record``
     - 13.1 min
     - top flow
   * - ``signoff run signoff/cse_tile.toml -j 6 --release``
     - 15.1 min
     - top flow
   * - ``signoff run signoff/cse.toml -j 8 --record``
     - 31.9 min
     - own checks, hand-off
   * - own checks (floorplan, reset, latency, scan shift with bad cases, Vt,
       flat timing and model accuracy with bad cases, neighbour routes, pin order)
     - 23.7 min
     - top record run
   * - ``make handoff``
     - 8.0 min
     - top record run
   * - ``signoff run signoff/cse.toml -j 8 --release``
     - 32.3 min
     -
   * - whole ``make release``
     - 2 h 34 min (17:07:59 to 19:41:48 UTC)
     -

This machine ran the flows at about twice the speed of the machine of
``runs/14-clean-build.rst`` (tile 37.7 against 74.5 min).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS cse: 30 passed; not applicable: frozen, antenna, rebuilt, faults                       (--release)

The release runs give the same figures as the record runs, and their
``record`` check finds every figure within its bar of ``runs/signoff.csv``.
``make release`` ended with status 0.

Own checks
----------

.. code-block:: text

   FLOORPLAN PASS cse_tile: 6 checks, 0 failed, 0 open
   FLOORPLAN PASS cse: 9 checks, 0 failed, 0 open
   RESET SIM PASS: s_axis_tready, m_axis_tvalid and m_axis_tlast known after every edge from 3 to 800
   LATENCY PASS row 0 7 cycles, row 1 7 cycles ... limit 11, RTL in Icarus
   SCAN SHIFT PASS tile: 4 chains of 3328 flops (lengths 0-3: 832), 1665 shift cycles at 5.0 ns
         on the whole netlist of 36953 cells in Verilator
   SCAN SHIFT PASS top: 36 chains of 29565 flops (lengths 0-31: 832, 32-34: 735, 35: 736),
         1665 shift cycles at 5.0 ns on the whole netlist of 322553 cells in Verilator
   VT MIX PASS tile: SLVT 121 of 36953 cells (0.3%, limit 25%), LVT 99.6%, RVT 0.0%
   VT MIX PASS top: SLVT 4195 of 26925 cells (15.6%, limit 25%), LVT 24.3%, RVT 60.1%
   PASS  setup ss func: worst slack 8.47 ps (inside_tile 15.59, tile_to_tile 308.42, strip_to_tile 158.59,
         tile_to_strip 532.54, strip 20.15, ports 8.47)
   PASS  hold ff func: worst slack 9.69 ps (inside_tile 12.19, tile_to_tile 79.61, strip_to_tile 68.71,
         tile_to_strip 24.19, strip 9.69, ports 17.80)
   PASS  insertion ss func: 426.6 ps at u_result_ram_b/u_ram/clk (limit 595)
   PASS  skew ss func block: 74.2 ps over 29569 registers, 352.4 to 426.6 ps (limit 100)
   FLAT TIMING PASS ss_func, ss_shift, ff_func, ff_shift
   PASS  setup ss func: worst difference +14.95 ps on u_tile_r0c0/ft_bcast_north_data[60] to
         u_tile_r1c0/bcast_south_data[60], over 699 neighbour and feedthrough paths (limit 20)
   PASS  hold ff func: worst difference +19.07 ps on u_tile_r0c1/bcast_east_data[19] to
         u_tile_r0c2/bcast_west_data[19], over 699 neighbour and feedthrough paths (limit 20)
   MODEL ACCURACY PASS ss_func, ss_shift, ff_func, ff_shift
   NEIGHBOUR ROUTES PASS 700 nets, worst 10.720 um (bcast_upper_data[35]), 10 channels of at most 9.990 um
   PIN ORDER PASS 135 stream pins on the south edge in stream order, doc/cse_pin_order.csv matches the layout

Every bad case failed as it must: scan shift (a cut in the strip and in a
tile, a swap between chains, a short outside the scan cone), flat timing (a
late tile clock: block skew 199.4 ps), model accuracy (a slow view),
neighbour routes and pin order.

Flat timing counts the four SRAM clock pins with the registers: its "29569
registers" are 29,565 flops and 4 SRAMs, and the block's skew of 74.2 ps at
SS runs from the earliest flop (352.4 ps) to the latest SRAM
(``u_result_ram_b``, 426.6 ps). Over the flops alone the skew is 48.9 ps
(``make clock-arrival`` below).

The ECO round's port margin (r3d to r4)
---------------------------------------

r3d missed flat timing by 0.42 ps on ``m_axis_tready`` to
``u_streamer/skid_data[0]``, a path that sign-off gave +0.6 ps. The port
budgets count from the mean clock arrival at the registers: the flow and
sign-off take it over the strip's registers and the tile views, flat timing
over every register of both levels, which lay about 2 ps later. Repair at a
zero margin left the port paths at the edge of that difference. The ECO round
(``flow/cse/eco_port_margin.tcl``) now keeps 10 ps of setup on every path from
an input port or to an output port, by swapping the path's cells to the SLVT
cell of the same footprint, which changes no wire. Hold buffers, registers,
clock-tree and dont_touch cells are left alone, and a swap that takes a
cell's worst FF hold slack below 10 ps is undone. From the ECO log of r4:

.. code-block:: text

   [INFO FLW-0984] ECO: 1 port paths under 10.0 ps of setup slack before the swap
   [INFO FLW-0988] ECO: round 1 swapped 5 cells, 0 port paths still under 10.0 ps
   [INFO FLW-0990] ECO: worst path from a port 45.60 ps (m_axis_tready -> u_streamer/skid_data[5]$_DFFE_PP_/D)
   [INFO FLW-0990] ECO: worst path to a port 11.40 ps (u_tile_r1c2/scan_out[2] -> scan_out[26])
   [INFO FLW-0989] ECO: 5 cells to SLVT on port paths, 0 swaps undone for hold
   worst slack max 11.40
   worst slack min 9.56

.. list-table::
   :header-rows: 1

   * - Figure
     - r3d
     - r4 (this run)
   * - Top setup at SS, sign-off
     - +0.6 ps (``m_axis_tready``)
     - +12.4 ps (``scan_out[26]``)
   * - Top hold at FF, sign-off / flat
     - +9.7 / +9.69 ps
     - +9.7 / +9.69 ps
   * - Flat setup at SS, ports
     - -0.42 ps (``m_axis_tready``)
     - +8.47 ps
   * - Flat setup at SS, inside tiles / strip
     - +15.59 / +20.15 ps
     - +15.59 / +20.15 ps
   * - Top SLVT cells, placed / routed
     - 4,024 of 21,669 (18.6%) placed
     - 4,195 of 26,925 (15.6%) routed
   * - Tile view against flat, SS setup / FF hold
     - +14.95 / +19.07 ps
     - +14.95 / +19.07 ps

The Vt mix check read the placed database in r3d and reads the routed one
since 460379d, so the two SLVT figures count different cell sets: the routed
count includes the clock tree, the hold buffers and the ECO's swaps.

Worst five paths (sign-off, func mode)
--------------------------------------

.. code-block:: text

   cse_tile SS setup
     g_point[3].u_point/weight[1]          g_point[3].u_point/product_low[19]      +15.6 ps
     square[1][1]                          g_point[1].u_point/sum_top              +16.8 ps
     charge_triple[4]                      g_point[3].u_point/product_middle[20]   +19.5 ps
     charge_triple[4]                      g_point[3].u_point/product_middle[21]   +21.4 ps
     drain_east_valid                      g_point[6].u_point/u_shadow_gate/u_icg  +23.0 ps
   cse_tile FF hold
     g_point[4].u_point/gated_product[13]  g_point[4].u_point/accumulator[14]      +12.1 ps
     g_point[5].u_point/interpolate_middle[10]  .../interpolate_high[6]            +12.2 ps
     stage_charge[7][8]                    charge_triple[15]                       +12.4 ps
     g_point[5].u_point/interpolate_high[15]    .../interpolate_middle[18]         +12.5 ps
     scan_in[0]                            g_point[0].u_point/accumulator[17]      +13.2 ps
   cse SS setup
     u_tile_r1c2 (scan_out[2])             scan_out[26]                            +12.4 ps
     u_config/multiply_scale[6]            u_feeder/partial[0][58]                 +20.1 ps
     u_config/multiply_scale[6]            u_feeder/partial[0][61]                 +20.8 ps
     u_axis_in/hold_valid                  u_feeder/offset[0][49]                  +21.3 ps
     u_config/multiply_scale[6]            u_feeder/partial[0][59]                 +23.8 ps
   cse FF hold
     u_config/origin[46]                   u_feeder/partial[2][39]                  +9.7 ps
     scan_in[34]                           u_axis_in/land_data[33]                 +10.3 ps
     u_replay/word_data[40]                u_replay/bcast_data[40]                 +13.2 ps
     u_replay/word_data[46]                u_replay/bcast_data[46]                 +13.2 ps
     u_replay/read_enable[1]               u_particle_ram_b/u_ram                  +13.3 ps

The ``m_axis_tready`` paths that led r3d's list (+0.6 to +18.8 ps) now start
at +44.6 ps. The top's worst setup path is now the scan output of the upper
tile r1c2 (``scan_out[26]``, +12.4 ps), which came second in r3d at the same
slack.

Sign-off's other figures of r4: clock latency 350.7 ps, skew 43.7 ps over the
top's registers, port skew 16.0 ps at SS, clock slew 52.5 ps at TT, worst data
slew 313 ps at SS against 320 ps (``u_collector/_1655_/A``), drop 1.175% on
VDD and 1.04% on VSS, power 182.7 mW at TT (drop and power are estimates,
since the SRAMs count with their Liberty's power plus a set figure), DRC 0
on 226 of 1,128 windows (324,791 markers in 18 rules that stock blocks break
too are not judged), LVS with 0 shorts and 0 of 29,454 nets open (ASAP7 has
no LVS deck, so the metal is traced to the cells' pins and no device is
extracted, and the tiles are traced to their pins, not inside), coverage 99.72% / 99.58%, mutants 30 of
30 and 20 of 20 with 2 set aside (the drain shift enable mutant that r3d's
draw had left as its one survivor is one of them). Sign-off's note on them:

.. code-block:: text

   note: all: set aside by rule, without proof, and redrawn: 1, 10. Each changes only a RAM's
         idle pins, unused reads or order of words, or scan mode

Mutant 1 is ``'shift | chain_valid[point]'`` stuck at 1 in
``u_tile_r1c2.g_point[0]``. The top's bench still does not catch it; it was
set aside by rule, not caught, so it stays among the README's known
weaknesses and leaves ``signoff/pending``, where it stood as an open item.

Slack of every port at SS
-------------------------

``make cse-port-slack`` timed every port in openroad on ``6_final.odb`` with
its SPEF at SS, with the SDC of each sign-off mode (a report of this record,
not a sign-off check). Worst in func, in ps (in ``shift`` every
port has over 3,500 ps):

.. code-block:: text

   scan_out[26]   +12.4    scan_out[25]   +36.4    m_axis_tready  +44.6
   scan_out[27]   +46.8    scan_out[20]   +48.3
   by family:  m_axis_tready 44.6, rst_n 223.9, s_axis_tdata 167.8 to 242.6,
               s_axis_tlast 167.8, s_axis_tuser 171.3, s_axis_tvalid 223.0,
               scan_in 120.8 to 278.3, m_axis_tdata 339.0 to 385.6,
               m_axis_tlast 291.9, m_axis_tvalid 264.4, s_axis_tready 309.5,
               scan_out 12.4 to 317.4 (scan_en is held and has no path)

Hand-off views
--------------

``make handoff`` wrote 29 files of both levels with ``MANIFEST.csv`` (commit
9c84a04, work tree clean) in 8.0 minutes. ``make handoff-accuracy`` then
measured the block's Liberty against flat timing of both netlists at every
port of ``cse`` (slack from the view less flat slack; above zero, the view is
optimistic):

.. code-block:: text

   HANDOFF ACCURACY MEASURED (view less flat slack, most optimistic / most pessimistic):
     ss setup +49.42 / -0.01 ps; ff hold +16.94 / -19.60 ps

.. list-table:: By port family, ps
   :header-rows: 1

   * - Ports
     - SS setup
     - FF hold
   * - ``s_axis_tdata``, ``_tuser``, ``_tlast``, ``_tvalid`` (inputs)
     - -0.01 to +0.01
     - 0.00 to +0.01
   * - ``s_axis_tready``
     - +0.34
     - +11.10
   * - ``m_axis_tdata``
     - +0.28 to +0.47
     - +10.16 to +13.15
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - +0.36 (tvalid)
     - +14.90 (tvalid), +13.39 (tlast)
   * - ``m_axis_tready``, ``rst_n``
     - 0.00
     - 0.00
   * - ``scan_in``
     - 0.00 to +49.42
     - -19.60 to +0.36
   * - ``scan_out``
     - +0.30 to +5.73
     - +6.77 to +16.94

At FF hold the stream outputs are optimistic by 10.2 to 14.9 ps and the
scan outputs by 6.8 to 16.9 ps. We believe that ``write_timing_model`` fills
each delay arc from the late analysis, which makes the fast view's
clock-to-output later than the block's earliest, and that the upper tiles'
``scan_in`` pins read optimistic at SS because the tile view's check arcs are
scalars at a sharp edge while those long routes arrive with a slow edge.
Neither cause was shown arc by arc. The integration notes state these figures; they are a measurement for
the integrator, not a limit.

Clock arrival from the ``clk`` pin
----------------------------------

``make clock-arrival`` (one sta session a corner, both routed netlists, each
tile instance with the tile's SPEF, late rising edge in func mode, ps):

.. code-block:: text

   corner  group        count      min      max     mean  max-min
   ss      s_axis          68   367.24   374.48   371.10     7.24
   ss      m_axis         133   368.78   393.69   385.61    24.91
   ss      scan            72   363.67   396.61   385.18    32.94
   ss      strip         2941   352.36   401.27   375.54    48.91
   ss      tiles        26624   358.28   398.41   376.75    40.13
   ss      registers    29565   352.36   401.27   376.63    48.91
   ss      sram             4   381.67   426.58   394.22    44.91
   tt      registers    29565   262.33   307.23   289.42    44.90
   tt      sram             4   288.67   331.92   300.55    43.25
   ff      registers    29565   212.54   255.57   240.85    43.03
   ff      sram             4   236.03   279.82   248.90    43.79
   insertion: ss 426.58, tt 331.92, ff 279.82 ps at u_result_ram_b/u_ram/clk

The integration notes carry the whole table. Sign-off's own timing run
puts the mean of the 205 port registers at 350.7 ps at SS, while this table
has the stream port registers at 371.1 and 385.6 ps on average. We ran
``make clock-arrival`` once more with ``CLOCK_TOP_SPEF`` set to sign-off's
own SS extraction, into a scratch folder, and got the same figures to
0.01 ps, so the difference does not come from the parasitics. Its cause was
not traced further.

Workload power per corner
-------------------------

``make power-corners``, one ``signoff run --only power`` a level and corner
on the sign-off workload (mW; at the top, each tile counts at the tile's
total of the same corner, and the SRAMs, which have a typical model only, at
the same figure at every corner):

.. code-block:: text

   level     corner  total     internal  switching  leakage  macro     wall s
   cse_tile  SS       14.155    9.256    4.427      0.472      0.000   754
   cse_tile  TT       16.764   10.960    5.754      0.050      0.000   710
   cse_tile  FF       22.417   14.870    7.520      0.027      0.000   689
   cse       SS      160.103   18.953    2.966      0.944    149.908   135
   cse       TT      182.736   20.240    3.810      0.577    170.779   138
   cse       FF      231.888   23.099    4.899      0.554    216.005   129

The TT rows equal the record runs' figures. The top runs took about two
minutes each and the tile's about twelve.

What this run leaves open
-------------------------

No target of the specification is missed. At 9c84a04 ``signoff/pending``
held one row, the drain shift enable mutant, which left it after this run
because sign-off set the mutant aside. What stays weak, with its figure from this run, is in the README's
known weaknesses: the tile view's 19.07 ps at FF hold against the 20 ps
limit, the block view's optimism at its scan inputs (SS) and outputs (FF),
the drain shift enable mutant that sign-off set aside and the top's bench
does not catch, flat timing's skew figure that counts the SRAM clock pins,
and the worst data slew of 313 ps against 320 ps.
