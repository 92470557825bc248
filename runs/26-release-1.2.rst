Release 1.2: spare cells and the metal-only ECO round (tile p11, top r8, rehearsal e1 and e2)
===========================================================================================

Release 1.2 took two ``make release`` runs from fresh clones, each with
``build/`` a link to an empty cache folder, at 8 threads a flow on the
15-core machine.

* **f30f3da (tile p10, top r7), 16:32 to 18:53 UTC.** Both levels gave
  SIGNOFF PASS in their record runs, the top's clock slew at TT included
  (55.4 ps of 60). One own check failed: ``make slew-margin`` read 314.74 ps
  (98.4% of 320 ps) at ``wire6915/A`` on the routed top, over the
  specification's 90%. The run was stopped during the top's release-bar run,
  so its hand-off accuracy and measurements did not run.
* **f20634a (tile p11, top r8), from 18:55 UTC.** The top's ECO stage sizes
  up the buffer behind any pin that repair leaves over 90% of its slew
  limit. This is the release. Both levels give SIGNOFF PASS in the record
  runs and at the release bars, and every own check passes.

The RTL (frozen at ca8af26), the function and the specification's targets,
budgets and margins are those of 1.1. Against 1.1 (9ab1290) the flow gained
the spare cells of both levels, the tile's M5 straps every 2.7 um
(``25-spare-flop-clock.rst``), the strip's spare flops on the built register
tree, and the ECO stage's driver sizing. The record runs rewrote
``runs/signoff.csv``, which is committed with this record.

The rehearsal of the metal-only round was built from p11's and r8's
databases in a clone of the later commits that carry the round's last fixes
(the tile at 77e382b, the top at 6bc1024, below), and both levels give
SIGNOFF PASS with ``frozen`` and ``equiv``. It is a rehearsal, not a release
of its function.

Wall times of f20634a
---------------------

From ``build/signoff_times.txt`` (started 18:55:36 UTC). The machine also ran
the rehearsal's rounds and sign-off, and the skew trace, beside the release.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Beside it
   * - tile, synthesis to GDS
     - 35.9 min
     - the top round trial on f30f3da's databases
   * - tile views, three corners
     - 2.0 min
     -
   * - top, synthesis to GDS
     - 63.8 min
     - tile record run 12.3 min, tile release run 13.3 min, tile power at
       three corners 34.7 min, the tile's rehearsal round 13.8 min
   * - top views
     - 0.9 min
     -
   * - own checks, floorplan to spare cells
     - 22.8 min
     - top record run 29.0 min, hand-off 7.3 min, the tile's rehearsal
       sign-off
   * - hand-off accuracy
     - 17.0 min
     -
   * - clock arrival, port slack, port reference, top power at three corners
     - 19.3 min
     - top release run 30.3 min
   * - whole run, to the last release run
     - 2 h 42 min
     -

Sign-off
--------

.. list-table:: Record runs, 1.1 (p7, r5) and 1.2 (p11, r8)
   :header-rows: 1

   * - Figure
     - tile 1.1
     - tile 1.2
     - top 1.1
     - top 1.2
   * - verdict
     - PASS, 27 checks
     - PASS, 27 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup at SS
     - +11.0 ps
     - +6.3 ps
     - +15.2 ps
     - +6.4 ps
   * - hold at FF
     - +11.0 ps
     - +10.4 ps
     - +8.1 ps
     - +5.8 ps
   * - static drop (worse rail)
     - 0.48%
     - 0.33%
     - 1.04%
     - 1.32%
   * - power (TT, workload)
     - 16.80 mW
     - 16.95 mW
     - 182.99 mW
     - 184.34 mW
   * - placed cells
     - 36,986
     - 37,556
     - 27,153
     - 27,794
   * - cell area
     - 4,869.3 um^2
     - 4,935.1 um^2
     - 3,374.1 um^2
     - 3,437.5 um^2
   * - clock slew at TT
     - 19.2 ps
     - 19.8 ps
     - 46.6 ps
     - 55.4 ps
   * - clock skew / port skew (sign-off)
     - 23.6 / 14.3 ps
     - 21.9 / 12.9 ps
     - 45.0 / 22.4 ps
     - 56.1 / 31.0 ps

p10 and r7 of f30f3da gave the same figures, except the top's cell area
(3,437.3 um^2, one BUFx3 where r8 has a BUFx10); the tile's flow did not
change between the two commits, and its netlist and DEF are identical.

Every figure of ``runs/signoff.csv`` stays within sign-off's record bars
against 1.1's file (2%, and 2% of the period, 17.8 ps, for a slack): we
compared the two files by hand, since the record runs write the file and
compare nothing. The largest moves are the top's setup slack (-8.8 ps), its
cell area (+1.9%) and the tile's setup slack (-4.7 ps). Sign-off's release
runs compare each level with the file that its record run wrote.

The top's setup path is in the strip, as in 1.1. The tile's worst setup path
is ``rst_n`` into ``g_point[3].u_point/u_shadow_gate/u_icg`` (+6.34 ps), one
of the 16 clock gate enables that the reset reaches (below).

Own checks of f20634a
---------------------

Every own check passed, and every bad case failed as it must:

* slew margin: no pin of the tile at 75% of its slew limit, the top's worst
  276.21 ps (86.3%) at ``scan_in_18_pin/A``, and no net of either level at
  75% of its capacitance limit;
* spare cells: tile 24 groups, 504 cells, 59.14 um^2, farthest logic cell
  13.39 um of 15; top 20 groups, 420 cells, 49.28 um^2, farthest 30.47 um of
  35;
* flat timing: setup +6.40 ps at SS (strip; ports +28.47 ps, inside tiles
  +19.43 ps), hold +5.81 ps at FF, insertion 441.8 ps at SS to
  ``u_result_ram_b``, skew 24.5 ps in a tile and 96.1 ps over the block's
  29,993 registers with the SRAM clock pins (limit 100);
* model accuracy: -13.12 to +4.83 ps at SS setup, -4.68 to -0.99 ps at FF
  hold, over 699 paths in both modes;
* hand-off accuracy: block +5.82 ps at worst optimistic at SS setup
  (``scan_out[3]``, bar +15 ps) over 208 ports, and the tile as above;
* scan shift: 36 chains of 29,989 flops on the whole routed netlist; the
  tile's 4 chains of 3,376 flops;
* Vt mix: tile 0.5% SLVT, top 15.0%; latency 7 cycles in both rows; reset
  simulation; floorplan; neighbour routes (700 nets, worst 10.912 um); pin
  order.

The slew margin at f30f3da
--------------------------

``make slew-margin`` on r7 failed on one pin:

.. code-block:: text

   over 90%: net6332, 1 pins, worst 98.4%, driver place6333/Y (BUFx3_ASAP7_75t_L), fanout 1, 173.4 um of wire
   FAIL  slew top: 1 pins on 1 nets over 90%, worst 314.74 ps of 320 (98.4%) at wire6915/A

``net6332`` carries ``u_tile_r1c3/scan_out[2]`` down the east channel: a
BUFx3 repeater at (412.2, 144.7) um drives 173 um of routed wire, for 92 um
between the pins, into the BUFx16f at (418.1, 58.9) um. The ECO stage had
counted it before and after its repair (``FLW-0980``: 34 pins over 90%
before, 1 after), but ``repair_design`` judges nets by its estimate and did
not change it. The stage now sizes up the driver of such a pin on the
extracted wire, one step at a time, until the pin is at 80% of its limit
(``flow/cse/eco.tcl``, ``FLW-0994``). In r8:

.. code-block:: text

   [INFO FLW-0994] ECO: wire6915/A 314.7 ps of 320, driver place6333 BUFx3_ASAP7_75t_L to BUFx10_ASAP7_75t_L, now 256.0 ps
   [INFO FLW-0980] ECO: after sizing 1 drivers, 0 pins over 90% of their slew limit (changed nets by estimate)

and ``make slew-margin`` no longer names the pin (worst 86.3% elsewhere).

Port reference and measurements
-------------------------------

The measurements that the integration notes cite ran inside ``make
release`` (``make clock-arrival``, ``make cse-port-slack``, ``make
port-reference`` and ``make power-corners``). The port reference is now
measured at FF as well as at SS, as sign-off reads the block (top database,
tile view) and flat:

.. list-table:: Reference register of the port budgets, ``func`` (``make port-reference`` on r8, ps)
   :header-rows: 1

   * - Corner, session
     - Reference pin
     - Early
     - Late
   * - SS, as sign-off reads the block
     - ``u_replay/since_flag[4]$_SDFFE_PP0N_/CLK``
     - 324.12
     - 373.67
   * - SS, flat
     - ``u_tile_r0c1/cutoff_squared[10]$_SDFFE_PN0P_/CLK``
     - 319.16
     - 369.77
   * - FF, as sign-off reads the block
     - ``u_feeder/stage_value[60]$_DFF_P_/CLK``
     - 202.22
     - 233.58
   * - FF, flat
     - ``u_tile_r1c2/g_point[3].u_point/gated_product[8]$_DFF_P_/CLK``
     - 204.14
     - 236.08

Less the clock driver's delay to ``trunk_center/A`` (23.80 ps late at SS,
11.38 ps early at FF), the budgets count from R = 349.87 ps after the late
edge at ``clk`` (setup, SS) and R_FF = 190.84 ps after the early edge (hold,
FF). The integration notes give each stream's maximum and minimum delays for
a chip SDC from these. 1.1's R_FF, measured on its databases, was 185.98 ps.

Skew and setup, traced on 1.2
-----------------------------

We read both figures that moved between 1.0 and 1.1 again on r8 and p11
with ``make trace-skew-setup`` (the clock part on both routed netlists with
the flow's SPEF, the setup part on p11 with sign-off's own SS extraction).

.. code-block:: text

   flops 29989 earliest 345.65 latest 415.55 skew 69.90
   early   345.65 u_tile_r0c3/g_point[2].u_point/interpolate_middle[10]$_DFF_P_/CLK
   late   415.55 u_streamer/word_data[253]$_DFFE_PP_/CLK

The block's flop skew at SS is 69.90 ps (1.1: 57.13 ps, limit 100). The
early end hardly moved (the tiles of columns 2 and 3 come first, as in 1.1,
with ``u_tile_r0c3`` at 345.65 ps against 342.27 ps). The late end moved by
16.2 ps, from ``word_data[191]`` at 399.40 ps to ``word_data[253]`` at
415.55 ps. Its leaf buffer ``clkbuf_leaf_86_trunk_registers_clk`` sits at
(376.6, 15.1) um, 65 um east of its parent ``clkbuf_4_10__f`` at
(311.5, 19.2) um, so the leaf's input wire takes 34.64 ps and the leaf itself
51.93 ps with 27 sinks, against about 30 ps for the stages before it. The
register tree is built without the 40 spare flops since f30f3da, so its
clustering differs from 1.1's, and this leaf came out far from its parent. We
did not read 1.1's late path stage by stage in this session, so the size of
each stage's share is not separated. Over the flops with the four SRAM clock
pins, flat timing reads 96.1 ps (1.1: 82.9 ps), 3.9 ps under the limit,
because ``u_result_ram_b``'s clock pin is the latest at 441.8 ps.

The tile's worst setup path at SS is still ``rst_n`` into a clock gate's
enable, now ``g_point[3].u_point/u_shadow_gate`` at +6.34 ps (1.1:
``g_point[1]``'s at +11.04 ps, which now has +14.74 ps). Its path leaves the
reset leaf ``reset_tree_0_1`` (SLVT, 80 loads) into ``_6455_``, a NAND2x1
(LVT) with six loads that takes 71.68 ps and leaves a 110 ps edge, then an
OR2 into the gate's enable, whose setup time is 63.07 ps. The reference
register counts from 211.31 ps (1.1: 209.08 ps). The 1.1 leaf
``reset_tree_0_0`` stays LVT, as in 1.1. Each of the other 15 enables has
+13.08 ps or more.

.. code-block:: text

   reset_tree reset_tree_0_1       BUFx6f_ASAP7_75t_SL    loads  80 arrival  770.36 at 37.69 7.02
   reset_enable g_point[3].u_point/u_shadow_gate/u_icg/ENA       slack    6.34 start  661.31 delay  229.90 arrival  891.22 gate_clock  101.63

The rehearsal
-------------

``make rehearsal`` ran in a clone of 77e382b whose ``build/cse_tile`` and
``build/cse`` were links to the release's, so both rounds started from p11's
and r8's ``6_final.odb``. The top's last round and its sign-off ran at
6bc1024 (``make rehearsal-top-round``, ``rehearsal-top-views`` and
``rehearsal-signoff-top`` with ``--record``), whose only change is the top's
patch. Both sign-offs ran with ``--record`` and added their rows to
``runs/signoff.csv``. The patches name only nets of those databases
(``eco/rehearsal/cse_tile.patch``, ``eco/rehearsal/cse.patch``), and we
checked every name in them on the release databases before the rounds.

.. list-table:: Rounds on the release databases
   :header-rows: 1

   * - Level
     - Spares
     - Connections
     - Nets routed again
     - Router passes, routes
     - Round time
   * - ``cse_tile`` (e1)
     - 3 (group 01)
     - 10
     - 8
     - 0 and 1, one route, no violation on the patch, 96 elsewhere
     - 825 s (694 s patch and routing)
   * - ``cse`` (e2)
     - 6 (groups 09 and 07)
     - 16
     - 13
     - 0 to 3, one route, no violation left
     - 1,266 s (1,033 s patch and routing), the last of three rounds

Both rounds ran at 8 threads beside the release's own runs, so the times are
upper bounds.

Tile (e1): ``signoff/cse_tile_rehearsal.toml`` gives SIGNOFF PASS with 28
checks, 1,199 s at 4 jobs:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 83 s
   PASS  equiv        5 of 5 items passed, 1000 s
   SIGNOFF PASS cse_tile_rehearsal: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

``frozen`` reads 0 changes in base layers, pins, pin order, outline and
clock tree, and 0 cells added, removed, resized or moved. Its
``nets_rerouted`` is 36. ``scripts/rerouted_nets.py`` on sign-off's start
and final DEFs names 44 nets whose routing changed: the 8 that the patch
names and 36 clock nets at the 16 clock gates (``clk``, ``clk_regs``, each
gate's input and output net, and ``clknet_0_*`` behind them), which are the
nets of the 96 spacing readings that the router makes in a fresh session.
The patched tile's setup is +6.29 ps at SS (release +6.34 ps) and its hold
+10.38 ps at FF.

Top (e2), three routes of the round and two sign-offs on the release:

#. The patch at 08b6c6c, with ``-droute_end_iter 1`` and only the patch's
   nets routed again: two M2 shorts at abutting cells' pins
   (``rehearsal_toggle_next_n`` against ``u_streamer/_0652_`` beside
   ``spare_g09_XNOR2x2_0``, ``net6680`` against ``u_streamer/_0092_`` at
   (380.0, 3.55) um) came back on every route, also when the routed nets went
   back with them (67958bd). With the router running to pass 6 at the top
   (77e382b) the trial on f30f3da's top ended with no violation after pass 3.
#. On r8 the round ended the same way, and sign-off passed ``frozen``,
   ``equiv``, the bench, coverage, mutants, gatesim and every layout check
   that ran, but failed ``slack``:

   .. code-block:: text

      fail hold/func/FF: -0.004742 ns (at least 0), m_axis_tready to spare_g09_SDFHx1_0/D; 1 of 7373 endpoints miss

   The spare flop sits on the leaf ``clknet_leaf_77_trunk_registers_clk``,
   whose clock reaches it at 265.9 ps at FF, 63 ps after the port reference.
   The patch had taken ``m_axis_tready`` before the hold buffer that the
   streamer's own paths got (``hold9008``). The patch at 6bc1024 takes it
   behind that buffer (``u_streamer/net9003``).
#. With the patch of 6bc1024 the round (1,266 s, 1,033 s of it patch and
   routing) ended after pass 3 with no violation, and
   ``signoff/cse_rehearsal.toml`` gives SIGNOFF PASS with 30 checks, in
   1,514 s at 8 jobs:

   .. code-block:: text

      PASS  frozen       5 of 5 items passed, 88 s
      PASS  equiv        6 of 6 items passed, 106 s
      PASS  slack        36 of 36 items passed, 55 s
      PASS  levels       1 of 1 items passed, 0 s
      SIGNOFF PASS cse_rehearsal: 30 passed; not applicable: antenna, rebuilt, faults, record

   ``frozen`` reads 0 cells added, removed, resized or moved and
   ``nets_rerouted`` 21: the 13 nets that the round routed, and 8 others that
   the router's passes 2 and 3 moved (``clknet_0_trunk_registers_clk``,
   ``clknet_1_0_1_trunk_registers_clk``, ``clknet_leaf_5_trunk_registers_clk``,
   ``trunk_registers_clk``, ``multiply_scale[10]``, ``net7873``,
   ``u_config/_0198_`` and ``u_streamer/_0652_``). Setup is +6.32 ps at SS
   (release +6.40 ps) and hold +5.83 ps at FF (release +5.81 ps).

What was not run or stays open
------------------------------

* The top's rehearsal round changes wires of 8 nets that its patch does not
  name, 4 of them clock nets of the strip's register tree, since the top's
  router runs to pass 6. Sign-off's timing of the patched top passes.
* ``frozen``'s ``nets_rerouted`` of the tile's rehearsal counts 36 clock
  nets beyond the patch's 8. The round cannot keep the router off them while
  it reads spacing violations on them that the flow's own route did not
  report (review row I5).
* The block skew with the SRAM clock pins is 96.1 ps of 100, and the top's
  clock slew at TT 55.4 ps of 60. Both pass, with less margin than in 1.1.
* The release runs' ``record`` check compares each level with the file that
  its own record run wrote; the comparison with 1.1 above is ours.
* The route pictures in ``runs/`` (``cse_route.png``, ``cse_tile_route.png``)
  are 1.1's. ``runs/cse_spares.png`` and ``runs/cse_tile_spares.png`` are
  drawn from r8 and p11 by ``make spare-images``.
