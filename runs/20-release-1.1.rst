Release 1.1: one ``make release`` from a fresh clone (tile p7, top r5)
======================================================================

We cloned the repository at 9ab1290 into a new folder, made ``build/`` a link
to an empty cache folder and ran ``make release`` once, on the 15-core
machine of release 1.0. It built both levels from RTL to GDS (8 threads for
each flow), ran sign-off with ``--record`` on both levels, every own check,
``make handoff`` and the judged hand-off accuracy, the four measurements that
the integration notes cite (``clock-arrival``, ``cse-port-slack``,
``port-reference`` and ``power-corners`` at both levels), and then sign-off
with ``--release`` on both levels. It ended with status 0 after 2 h 7 min.
Nothing in the integration notes is taken by hand any more.

Against 1.0 (9c84a04) the inputs changed in five places, each with its own
record:

* the FF views of both levels carry the early arrival in their delay arcs
  (``16-view-arcs.rst``),
* every tile scan chain gets a port buffer, a repeater and a pin buffer at
  the top (``17-tile-input-edges.rst``),
* the tile views are written with a 30 ps late input edge, 70 ps at
  ``ft_bcast_south`` (``17-tile-input-edges.rst``),
* the top's ECO stage repairs with 15% slew and 10% capacitance margin, and
  the tile's placement repair keeps 20% slew margin (``18-slew-margin.rst``),
* ``make signoff`` judges the hand-off accuracy and the slew margin, and
  ``make release`` runs the cited measurements.

The RTL, the function and the specification's targets, budgets and margins
are those of 1.0, and the specification gained two bars (the hand-off
accuracy and the slew margin). The tile is run p7 and the top run r5. The record runs
rewrote ``runs/signoff.csv`` with the figures below, which is the file
committed with this record.

Wall times
----------

From ``build/signoff_times.txt`` (started 23:40:17 UTC):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Beside it
   * - tile, synthesis to GDS
     - 26.0 min
     -
   * - tile views, three corners
     - 1.4 min
     -
   * - top, synthesis to GDS (detailed route 18.5 min)
     - 50.2 min
     - tile record run 9.1 min, tile release run 9.5 min, tile power at
       three corners 27.4 min
   * - top views
     - 0.8 min
     -
   * - own checks, floorplan to slew margin
     - 17.9 min
     - top record run 23.8 min, hand-off 5.7 min
   * - hand-off accuracy and its bad case
     - 13.4 min
     - top record run, then top release run
   * - clock arrival, port slack, port reference, top power
     - 16.4 min
     - top release run 25.0 min
   * - whole run
     - 2 h 7 min
     -

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Record run
     - Release run
   * - ``cse_tile`` (p7)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - ``cse`` (r5)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

.. list-table:: Sign-off figures, 1.0 and 1.1
   :header-rows: 1

   * - Figure
     - tile 1.0
     - tile 1.1
     - top 1.0
     - top 1.1
   * - setup at SS
     - +15.6 ps
     - +11.0 ps
     - +12.4 ps
     - +15.2 ps
   * - hold at FF
     - +12.1 ps
     - +11.0 ps
     - +9.7 ps
     - +8.1 ps
   * - cell area
     - 4,859.9 um2
     - 4,869.3 um2
     - 3,353.9 um2
     - 3,374.1 um2
   * - wire length
     - 137,532 um
     - 137,618 um
     - 202,255 um
     - 203,723 um
   * - power at TT
     - 16.76 mW
     - 16.80 mW
     - 182.74 mW
     - 182.99 mW
   * - static drop, VDD / VSS
     - 0.44%
     - 0.48% / 0.46%
     - 1.175% / 1.04%
     - 0.91% / 1.04%
   * - worst data slew at SS
     - 303 ps (scan enable leaf)
     - 248 ps
     - 313 ps
     - 260 ps
   * - clock slew / skew / port skew
     - 20.3 ps / 22.2 ps / 13.9 ps
     - 19.2 ps / 23.6 ps / 14.3 ps
     - 52.5 ps / 43.7 ps / 16.0 ps
     - 46.6 ps / 45.0 ps / 22.4 ps

The top's worst setup path is now inside the strip
(``u_config/multiply_scale[10]`` to ``u_feeder/partial[0][39]``, +15.2 ps),
its port paths are at +16.6 ps (``u_tile_r1c2/scan_out[2]`` to
``scan_out[26]``), and its worst hold is the feeder's write into
``u_particle_ram_a`` (+8.1 ps at FF). The tile's worst setup path is now
``rst_n`` to a clock gate's enable (``g_point[1].u_point/u_shadow_gate``,
+11.0 ps against the 450 ps reset budget), where 1.0's was a register path
inside a point (+15.6 ps), and its worst hold is ``scan_in[0]`` into a scan
input (+11.0 ps). The tile's only flow change is the 20% slew margin of its
repair, and we have not traced the 4.6 ps further. Coverage is 99.72% of lines and 99.58% of branches at the top,
100% in the tile. The mutant runs caught 30 of 30 and 20 of 20 at both
levels. At the top, sign-off set aside mutant 10 (``u_particle_ram_b.enable``
stuck at 1) as in 1.0, and this time proved mutant 1, the drain shift enable
(``rtl/cse_tile.sv:323``) that 1.0 set aside, equivalent. DRC is clean on the sampled windows (226 of 1,128 at the top, 36 of 88
in the tile), and LVS found no short and no open net (29,684 at the top,
37,076 in the tile), traced without a device deck as in 1.0.

Sign-off's record check holds each main figure within 2% of
``runs/signoff.csv``, and the slacks within 2% of the period (17.8 ps). The release runs judged 1.1 against its own record. To
judge it against 1.0 as well, we ran both release runs again after the
release, from a clone of 9cf0db0 (documents only after 9ab1290) whose
``runs/signoff.csv`` is still 1.0's, on the same build, with their own output
folders. Both gave SIGNOFF PASS (tile 28 checks, top 30 checks), with the
record check at 15 of 15 items on each level, so every main figure of 1.1
lies within these bounds of 1.0's record. The slacks moved by up to 4.6 ps,
which is more than 2% of the figures but within the 17.8 ps that the check
allows them.

Own checks
----------

Every own check passed, and every bad case failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - flat timing, setup at SS (ports / inside tiles / strip)
     - +8.47 / +15.59 / +20.15 ps
     - +12.14 / +19.12 / +15.21 ps
   * - flat timing, hold at FF
     - +9.69 ps
     - +8.10 ps (strip, an SRAM data input)
   * - insertion at SS, latest SRAM
     - 426.6 ps
     - 425.2 ps
   * - skew in a tile / block with SRAMs / block flops only, SS
     - 24.8 / 74.2 / 48.9 ps
     - 26.3 / 82.9 / 57.1 ps
   * - tile model accuracy, SS / FF (most optimistic)
     - +14.95 / +19.07 ps
     - +3.83 / -1.06 ps
   * - hand-off accuracy, block SS setup / FF hold (most optimistic)
     - +49.42 / +16.94 ps (not judged)
     - +5.64 / +0.99 ps
   * - hand-off accuracy, most pessimistic
     - -19.60 ps
     - -12.96 ps (tile), -9.91 ps (block)
   * - slew margin, worst at SS (tile / top)
     - 302.7 / 372.0 ps (not judged)
     - 248.0 ps, 77.5% / 260.4 ps, 81.4%
   * - neighbour routes
     - 10.720 um
     - 10.720 um
   * - Vt mix, SLVT (tile / top)
     - 0.3% / 15.6%
     - 0.3% / 15.3%
   * - scan shift
     - 36 chains, 29,565 flops
     - 36 chains, 29,565 flops
   * - latency
     - 7 cycles
     - 7 cycles

The 1.0 column of the hand-off and slew figures comes from the same scripts
run on the 1.0 build (``16-view-arcs.rst``, ``18-slew-margin.rst``); 1.0's
own run did not judge them. The edge at every tile's ``scan_in`` pin is now
9.1 to 11.0 ps in the lower row and 13.2 to 18.4 ps in the upper row (flat,
SS), against up to 372 ps in 1.0.

The block's flop skew rose from 48.9 to 57.1 ps. The early end moved from
352.4 to 342.3 ps at SS (``u_tile_r0c3``, whose registers now arrive at 342.3
to 368.6 ps), while the latest flop stayed near 400 ps. The trunk's and the
tile's tree settings are those of 1.0, and we have not traced the cause. The
skew remains under the 100 ps limit.

The ECO round
-------------

.. code-block:: text

   [INFO FLW-0980] ECO: 0 pins over their slew limit, 2 over 90% of it, 0 drivers over 90% of their capacitance limit
   [INFO FLW-0985] ECO:       7.62 ps m_axis_tready -> u_streamer/skid_data[0]$_DFFE_PP_/D
   [INFO FLW-0988] ECO: round 1 swapped 5 cells, 0 port paths still under 10.0 ps
   [INFO FLW-0989] ECO: 5 cells to SLVT on port paths, 0 swaps undone for hold
   [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
   [INFO FLW-0980] ECO: after repair, 0 pins over their slew limit, 2 over 90% of it, 0 drivers over 90% of their capacitance limit (changed nets by estimate)
   [INFO FLW-0981] ECO: 2 cells added, 4 moved or resized, 13 nets to route again

The two pins still over 90% by estimate came out under it once extracted:
the slew margin check read 260.4 ps at worst on the final database.

Measurements
------------

.. list-table::
   :header-rows: 1

   * - Measurement
     - SS
     - TT
     - FF
   * - insertion, latest clock pin (an SRAM)
     - 425.2 ps
     - 333.6 ps
     - 283.1 ps
   * - clock arrival over every flop (min to max, mean)
     - 342.3 to 399.4 ps, 367.9 ps
     - 261.1 to 308.4 ps, 282.5 ps
     - 212.3 to 258.1 ps, 235.0 ps
   * - power, one tile
     - 14.19 mW
     - 16.80 mW
     - 22.46 mW
   * - power, one engine (estimate, SRAMs)
     - 160.3 mW
     - 183.0 mW
     - 232.2 mW

The port reference at SS is ``u_collector/write_data[226]``, at 318.0 ps early
and 367.2 ps late (middle 342.6 ps, sign-off's clock latency). The setup
budgets therefore count from 367.2 ps after the ideal edge, or 343.8 ps after
the late edge at the ``clk`` pin, which the integration notes use.

Not checked
-----------

The IR drop and power of the top remain estimates, because the SRAMs count
with their Liberty power plus a set figure. The top's bench still does not
catch the drain shift enable mutant, which sign-off now proves equivalent at
the top's ports. The flow's
own final report of the tile shows -6.4 ps on a ``scan_en`` path at the
functional period, a reading in which scan enable is left free. Sign-off's
modes hold scan enable by case analysis, and the shift mode times these
paths at 5 ns (+2.8 ns).
