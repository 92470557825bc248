Clean build: tile p6 and top r3d from a fresh clone
===================================================

We cloned the repository into a new folder with an empty ``build/`` (a link
to a cache folder) and built both levels from RTL to GDS at a fixed thread
count (8 for each flow). The tile ran first, at 2c6a069. Its inputs are the
same in every later commit of this build, and it came out identical to the
first p6: the flow's design hashes match at every stage and its four views
are byte-identical, so the figures below are p6's. The top's stages started
while the tile was being rebuilt, on p6's views, which the clean tile's views
then matched byte for byte (``cse-tile-views`` found nothing to copy). The
top's reset and scan enable trees took four global routes to get right
(``13-top-reset-tree.rst``); each reran only the stages whose inputs changed.

The parts of ``make signoff`` after the flow ran as ``make signoff-tile``
(at 39970ff, during the top's detailed route) and ``make signoff-top`` and
``make signoff-checks`` side by side (at c76c274), each sign-off run with
``--record``. Between 39970ff and c76c274 only records, documents and the
pending list changed. So this is the clean build of one set of inputs, but
not one uninterrupted ``make signoff`` of one commit.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - tile, synthesis to GDS (``cse_tile-final``, 8 threads)
     - 74.5 min (detailed route 42.4 min)
   * - tile views, plain and derated, three corners
     - 3.5 min
   * - top, synthesis to global route, first pass (stopped in detailed route)
     - 38.6 min
   * - top, three more global routes (r3b, r3c from placement, r3d from placement)
     - 15.9, 23.9 and 20.5 min
   * - top, detailed route, ECO round, final, views (r3d)
     - 60.7 min (detailed route 48.9 min; the ECO round changed nothing)
   * - ``signoff run signoff/cse_tile.toml -j 6 --record``
     - 21.4 min
   * - ``signoff run signoff/cse.toml -j 8 --record``
     - 52.4 min
   * - own checks (floorplan, reset, latency, scan shift with bad cases, Vt,
       flat timing and model accuracy with bad cases, neighbour routes, pin order)
     - 33 min, beside the top's sign-off

The hand-off views were then built from the same databases: ``make handoff``
took 14.8 minutes (29 files, manifest at b0d76d8, work tree clean), and
``make handoff-accuracy`` 7.7 minutes:

.. code-block:: text

   HANDOFF ACCURACY MEASURED (view less flat slack, most optimistic / most pessimistic):
     ss setup +49.42 / -0.01 ps; ff hold +16.94 / -19.60 ps

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks:

.. code-block:: text

   FLOORPLAN PASS cse_tile: 6 checks, 0 failed, 0 open
   FLOORPLAN PASS cse: 9 checks, 0 failed, 0 open
   RESET SIM PASS: s_axis_tready, m_axis_tvalid and m_axis_tlast known after every edge from 3 to 800
   LATENCY PASS row 0 7 cycles, row 1 7 cycles ... limit 11
   SCAN SHIFT PASS tile: 4 chains of 3328 flops ... on the whole netlist of 36953 cells in Verilator
   SCAN SHIFT PASS top: 36 chains of 29565 flops ... on the whole netlist of 322553 cells in Verilator
   VT MIX PASS tile: SLVT 0 of 34678 cells (0.0%, limit 25%)
   VT MIX PASS top: SLVT 4024 of 21669 cells (18.6%, limit 25%)
   FAIL  setup ss func: worst slack -0.42 ps (inside_tile 15.59, tile_to_tile 308.42, strip_to_tile 158.59,
         tile_to_strip 532.54, strip 20.15, ports -0.42)
   FLAT TIMING FAIL 1 items failed in ss_func, ss_shift, ff_func, ff_shift
   MODEL ACCURACY PASS ss_func, ss_shift, ff_func, ff_shift
   NEIGHBOUR ROUTES PASS 700 nets, worst 10.720 um (bcast_upper_data[35]), 10 channels of at most 9.990 um
   PIN ORDER PASS 135 stream pins on the south edge in stream order

Every bad case failed as it must (scan shift: a cut in the strip and in a
tile, a swap, a short outside the old cone; flat timing: a late tile clock;
model accuracy: a slow view; neighbour routes; pin order).

The first ``model-accuracy`` run of ``make signoff-checks`` failed without
measuring: its guard found the top's copy of the tile views older than the
clean tile's netlist, because the copy keeps p6's file dates. The copy is
byte-identical to the clean tile's own derated views, so we ran the check
and its bad case again with ``FLAT_TILE_VIEWS=build/cse_tile/views_derated``,
which gave the figures here. The guard judged dates where the flow judges
content. It now also accepts a view whose content equals a view that the tile
flow wrote after the netlist; with that change, the SS func session on the
top's own copy gives the same +14.95 ps, and an older copy with one changed
byte still fails.

Flat timing misses by 0.42 ps on one path:

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_streamer/skid_data[0]$_DFFE_PP_
    376.74 ^ u_tile_r1c3/g_point[2].u_point/table_triple[6]$_DFF_P_/CLK   (port reference)
    355.00   731.74 ^ input external delay
     25.83   759.27 ^ hold9221/Y (BUFx2_ASAP7_75t_R)
     36.81   796.08 ^ input6673/Y (BUFx2_ASAP7_75t_L)
     66.51   862.59 ^ u_streamer/hold9222/Y (BUFx2_ASAP7_75t_R)
            1157.38   data arrival time
            1156.95   data required time
              -0.42   slack (VIOLATED)

Sign-off gives the same path +0.6 ps and the flow's final report +1.6 ps.
The budget of 355 ps counts from the mean clock arrival, which flat timing
takes over all 29,569 registers of both levels and sign-off over the strip's
registers and the tile views, a few ps apart. The path also carries two hold
buffers, which the minimum budget of 0 ps put on the port. The fix is a setup
margin on the port paths in the ECO stage, which then needs a detailed route
again; it was not run in this session.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r2 (previous top)
     - r3d
   * - Top setup at SS, sign-off
     - -11.1 ps (``scan_out[24]``, listed)
     - +0.6 ps
   * - Top hold at FF, sign-off / flat
     - met / +8.9 ps
     - +9.7 ps / +9.7 ps
   * - Flat setup at SS
     - -17.4 ps (``scan_out[24]``)
     - -0.42 ps (``m_axis_tready``)
   * - Tile view against flat, SS setup / FF hold
     - +14.1 / +19.0 ps (derated views, measured on r2 by path)
     - +14.95 / +19.07 ps
   * - rst_n edge at the tile pins, SS
     - 84 to 255 ps
     - 13 to 17 ps
   * - scan_en edge at the tile pins, SS
     - 114 to 885 ps
     - 10 to 12 ps
   * - rst_n, view against flat
     - up to +29 ps
     - +0.5 to +1.1 ps
   * - Clock insertion / block skew at SS
     - 420.9 / 70.9 ps
     - 426.6 / 74.2 ps
   * - Scan shift
     - scan cone only
     - whole netlist, 36 chains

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
     m_axis_tready                         u_streamer/skid_data[0]                  +0.6 ps
     u_tile_r1c2 (scan_out[2])             scan_out[26]                            +12.4 ps
     m_axis_tready                         u_streamer/skid_data[5]                 +18.2 ps
     m_axis_tready                         u_streamer/skid_data[1]                 +18.7 ps
     m_axis_tready                         u_streamer/skid_data[2]                 +18.8 ps
   cse FF hold
     u_config/origin[46]                   u_feeder/partial[2][39]                  +9.7 ps
     scan_in[34]                           u_axis_in/land_data[33]                 +10.3 ps
     u_replay/word_data[40]                u_replay/bcast_data[40]                 +13.2 ps
     u_replay/word_data[46]                u_replay/bcast_data[46]                 +13.2 ps
     u_replay/read_enable[1]               u_particle_ram_b/u_ram                  +13.3 ps

Slack of every scan_out port at SS
----------------------------------

We timed every ``scan_out`` port in openroad on ``6_final.odb`` with
``6_final.spef`` at SS, with the SDC read in each sign-off mode (a report of
this record, not a sign-off check). It agrees with sign-off on the one port
that sign-off lists (``scan_out[26]``, +12.4 ps). Slack in ps, func / shift:

.. code-block:: text

   scan_out[0]    205.7 / 3716.7    scan_out[1]    273.6 / 3784.6    scan_out[2]    234.3 / 3745.3
   scan_out[3]    208.7 / 3719.7    scan_out[4]    223.3 / 3734.3    scan_out[5]    286.2 / 3797.2
   scan_out[6]    257.3 / 3768.3    scan_out[7]    236.0 / 3747.0    scan_out[8]    215.5 / 3726.5
   scan_out[9]    297.8 / 3808.8    scan_out[10]   249.1 / 3760.1    scan_out[11]   225.6 / 3736.6
   scan_out[12]   227.1 / 3738.1    scan_out[13]   291.2 / 3802.2    scan_out[14]   262.6 / 3773.6
   scan_out[15]   229.8 / 3740.8    scan_out[16]   116.3 / 3627.3    scan_out[17]   191.3 / 3702.3
   scan_out[18]   136.9 / 3647.9    scan_out[19]   126.0 / 3637.0    scan_out[20]    48.3 / 3559.3
   scan_out[21]   136.3 / 3647.3    scan_out[22]    92.5 / 3603.5    scan_out[23]    82.6 / 3593.6
   scan_out[24]    51.9 / 3562.9    scan_out[25]    36.4 / 3547.4    scan_out[26]    12.4 / 3523.4
   scan_out[27]    46.8 / 3557.8    scan_out[28]    62.9 / 3573.9    scan_out[29]    88.2 / 3599.2
   scan_out[30]    56.3 / 3567.3    scan_out[31]    50.6 / 3561.6    scan_out[32]   317.4 / 3828.4
   scan_out[33]   246.5 / 3757.5    scan_out[34]   110.4 / 3621.4    scan_out[35]    57.5 / 3568.5
