Timing views: early delay arcs in the fast views
=================================================

Both levels write their Liberty views with OpenSTA's ``write_timing_model``,
one corner a session, and ``derate_views`` then adds the constraints' derates
to the setup and hold arcs. At FF hold the release views were optimistic at
their outputs: the tile view by up to 19.07 ps on ``bcast_east_data[19]``
(``make model-accuracy``, limit 20 ps) and the block view by up to 16.94 ps
on ``scan_out[28]`` and 14.90 ps on ``m_axis_tvalid`` (``make
handoff-accuracy``). Release 1.0 took the cause to be that
``write_timing_model`` builds every delay arc from the late arrival, but had
not shown it arc by arc. This run shows it, changes the derate step so that
the FF views carry the early arrival, and regenerates the views of both
levels from the 1.0 databases.

Cause
-----

A Liberty delay arc holds one table for each output transition, and the top
reads the same table for its early and its late analysis. In OpenSTA's
``MakeTimingModel`` the clock-to-output and the input-to-output arcs both take
the maximum arrival (``min_max_`` is ``MinMax::max()``), with the port delays,
the port loads and the derates set aside, and the table holds that arrival at
the output's own load. The installed build writes no second table for the
minimum. The fast view is read by the top for hold, so it should
hold the minimum.

We loaded each routed database of 1.0 with one corner, the view constraints
(no driving cell, source latency 0), no derates and no load on the outputs, as
``write_timing_model`` times it, and took the early and late clock-to-output
of each output. The block was timed on the tile views that the top was built
with. Beside them is the release's derated view read at the port's own load
(its ``capacitance``, 0.11 to 0.25 fF). Rise transition in ps:

.. list-table::
   :header-rows: 1

   * - Port
     - FF view
     - FF early
     - FF late
     - SS view
     - SS early
     - SS late
   * - ``cse_tile`` ``bcast_east_data[19]``
     - 247.17
     - 226.01
     - 247.17
     - 423.51
     - 386.81
     - 423.51
   * - ``cse_tile`` ``scan_out[0]``
     - 187.59
     - 176.16
     - 187.59
     - 331.02
     - 308.52
     - 331.02
   * - ``cse_tile`` ``drain_west_data[5]``
     - 188.48
     - 179.85
     - 188.48
     - 320.46
     - 305.43
     - 320.46
   * - ``cse`` ``m_axis_tvalid``
     - 322.77
     - 306.75
     - 322.77
     - 545.65
     - 518.30
     - 545.65
   * - ``cse`` ``m_axis_tdata[0]``
     - 261.43
     - 249.99
     - 261.43
     - 433.31
     - 412.93
     - 433.31
   * - ``cse`` ``scan_out[28]``
     - 421.15
     - 412.69
     - 421.15
     - 688.86
     - 675.95
     - 688.86
   * - ``cse`` ``s_axis_tready``
     - 277.01
     - 265.02
     - 277.01
     - 460.42
     - 438.94
     - 460.42

The early and the late figure come from the same path. In the early
analysis OpenSTA takes each pin's capacitance from the low end of the ASAP7
Liberty's ``rise_capacitance_range``, so the clock tree and the output buffers
are faster (``report_checks`` at FF, ``bcast_east_data[19]`` rise):

.. code-block:: text

   early  bcast_east_data[19]$_DFF_P_/CLK  104.38   /QN  157.64   _08163_/Y  190.65   out  226.01
   late   bcast_east_data[19]$_DFF_P_/CLK  110.37   /QN  168.11   _08163_/Y  210.29   out  247.17

The fall transitions give the same picture (``bcast_east_data[19]`` at FF:
view 248.24, early 226.74, late 248.24). Every one of the 474 delay tables of
the tile view and the 206 of the block view equals the late arrival within
0.0002 ps, and the FF views lie 0.39 to 21.50 ps (tile) and 3.06 to 16.20 ps
(block) above the early one. The largest gaps are the outputs that the model
accuracy and hand-off accuracy checks named. The SS views carry the late
arrival, which is what the top's setup analysis needs. On the block's
``scan_out[28]`` the early figure still contains the tile's late
``scan_out`` arc, because the block is timed on the tile view. That is why
the gap there (8.5 ps) is smaller than the 16.94 ps that
``handoff-accuracy`` measured against flat timing.

Fix
---

``derate_views.tcl`` of each level already opens the routed database with
one corner and the view constraints. It now also measures, in the same
session and under ``write_timing_model``'s conditions, the early and late
arrival of every output and transition: clock to output from the paths that
start at a register or SRAM, and input to output from the paths between the
two ports (the input delay cancels, as in the check margins). These go to
``LEVEL_CORNER_arrivals.txt`` beside the margins. ``derate_views.py`` reads
each delay table at the pin's own load, and stops unless it gives the late
figure within 0.01 ps, the same tolerance as its check arcs. At FF it then
moves the table by the early less the late figure. The SS and TT views keep
the late arrival. Transition tables and check arcs are handled as before, so
the derated SS view of the tile is byte-identical to the release's apart from
its new header comment, and the FF view differs only in its 474 delay tables.

One trap cost a run. The output loads of the constraints (5 fF) must be set to
zero before the first timing update. After an update, ``set_load 0`` changed
no arrival, even with ``sta::delays_invalid``, because each net's reduced
parasitics keep the load they were built with. The first session therefore
found every late arrival about 7 ps above the view, and the self-check
stopped it:

.. code-block:: text

   derate views: bcast_east_config fall: the view gives 189.54657 ps at the pin's own 0.2311 fF but the session finds a late arrival of 196.33704 ps, so the view was not written from this database and these constraints

The margins are now taken with the same zero load. They came out identical to
the release's margins files, so the check arcs did not move.

Every written view begins with a Liberty comment that names the generator, the
``write_timing_model`` view, the database and the constraints, and the
analysis that its delay arcs and check arcs carry. ``make handoff`` describes
the same in ``MANIFEST.csv``.

The rules needed no change for the new inputs. ``cse_tile-derated-view-%``
already hashes ``derate_views.tcl`` and ``derate_views.py``, and the hand-off
stamps list them for both levels. ``cse-tile-views`` copies a view into
``build/cse/tile_views`` when its content differs, and the top's synthesis
stage hashes the four copies. Synthesis is also the first stage that reads
them (``synth_odb.tcl`` loads the LEF and every corner's Liberty), so a
changed tile view reruns the top from synthesis.

Self-check on a view from another database
------------------------------------------

Given the tile's TT view in place of the FF one, with the FF session's margins
and arrivals, ``derate_views.py`` refuses every value:

.. code-block:: text

   derate views: 704 of 704 check values and 474 of 474 delay tables of build/cse_tile/views/cse_tile_tt.lib differ from the session by more than 0.01 ps, so the view was not written from this database and these constraints

``tests/cases/derate_views_tt_as_ff.lib`` keeps the same case cut down to five
pins (``bcast_east_valid``, ``bcast_west_valid``, ``clk``,
``ft_bcast_north_valid``, ``ft_bcast_south_valid``), with the FF figures of
those pins in ``derate_views_ff_margins.txt`` and
``derate_views_ff_arrivals.txt``. ``make derate-views-bad-case`` runs it and
passes only when the script stops with 4 of 4 check values and 4 of 4 delay
tables refused. The same five pins cut from the FF view pass.

Views regenerated on the 1.0 databases
--------------------------------------

The 1.0 databases and views were copied into a scratch build, where ``make
cse_tile-derated-views`` (the tile's plain views kept by their stamps), ``make
cse-tile-views``, ``make handoff``, ``make handoff-accuracy`` and ``make
model-accuracy`` ran with the new scripts. The top itself was not rebuilt on
the new tile views, so the flat netlists and parasitics are still r4's. The
release will be rebuilt later.

At FF every delay table of the new views reads the early arrival at the
port's own load within 0.0001 ps, and at SS and TT the late one within
0.0002 ps:

.. code-block:: text

   cse_tile_ff.lib: 474 delay tables match the late arrival within 0.0001 ps
   cse_tile_ff.lib: 474 delay tables moved onto the early arrival by -21.50 to -0.39 ps
   cse_ff.lib: 206 delay tables match the late arrival within 0.0001 ps
   cse_ff.lib: 206 delay tables moved onto the early arrival by -16.20 to -3.06 ps

.. list-table:: FF view at the port's own load, rise, ps
   :header-rows: 1

   * - Port
     - 1.0
     - Regenerated
     - Early arrival
   * - ``cse_tile`` ``bcast_east_data[19]``
     - 247.17
     - 226.01
     - 226.01
   * - ``cse_tile`` ``scan_out[0]``
     - 187.59
     - 176.16
     - 176.16
   * - ``cse_tile`` ``drain_west_data[5]``
     - 188.48
     - 179.85
     - 179.85
   * - ``cse`` ``m_axis_tvalid``
     - 322.77
     - 306.75
     - 306.75
   * - ``cse`` ``m_axis_tdata[0]``
     - 261.43
     - 249.99
     - 249.99
   * - ``cse`` ``scan_out[28]``
     - 421.15
     - 401.26
     - 401.26
   * - ``cse`` ``s_axis_tready``
     - 277.01
     - 265.02
     - 265.02

The block's ``scan_out[28]`` moves by 19.9 ps, because its early figure now
runs through the tile's early ``scan_out`` arc as well.

Both accuracy checks ran on the regenerated views against flat timing of
r4's netlists. Slack from the view less flat slack, in ps, so a figure above
zero is optimistic:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 views
     - Regenerated views
   * - ``model-accuracy``, SS setup, 699 paths
     - +14.95 (``ft_bcast_north_data[60]``)
     - +14.95 (the same path)
   * - ``model-accuracy``, FF hold, 699 paths
     - +19.07 (``bcast_east_data[19]``)
     - -4.63 (``drain_south_data[13]`` to ``ft_drain_north_data[13]``)
   * - ``model-accuracy``, FF hold, the 600 neighbour paths
     - +6.29 to +19.07
     - -2.07 to -1.01
   * - ``model-accuracy``, FF hold, the 99 feedthrough paths
     - -3.97 to +5.21
     - -4.63 to -2.74
   * - ``handoff-accuracy``, SS setup, 208 ports
     - +49.42 (``scan_in[19]``) / -0.01
     - +49.42 / -0.01 (unchanged)
   * - ``handoff-accuracy``, FF hold, 208 ports
     - +16.94 (``scan_out[28]``) / -19.60 (``scan_in[16]``)
     - +0.36 (``scan_in[21]``) / -19.60 (``scan_in[16]``)
   * - ``handoff-accuracy``, FF hold, ``m_axis_*`` and ``s_axis_tready``
     - +10.16 to +14.90
     - -0.42 to -0.24
   * - ``handoff-accuracy``, FF hold, ``scan_out``
     - +6.77 to +16.94
     - -3.03 to -0.30

.. code-block:: text

   PASS  hold ff func: worst difference -4.63 ps on u_tile_r1c0/drain_south_data[13] to u_tile_r0c0/ft_drain_north_data[13], over 699 neighbour and feedthrough paths (limit 20)
   HANDOFF ACCURACY MEASURED (view less flat slack, most optimistic / most pessimistic): ss setup +49.42 / -0.01 ps; ff hold +0.36 / -19.60 ps

The FF hold paths through the tile view are now 1 to 5 ps pessimistic
instead of up to 19 ps optimistic, and the stream outputs of the block view
agree with flat timing within 0.5 ps. The worst slack of either run did not
move (9.69 ps at FF hold with the views and flat). The scan inputs are
unchanged at both corners, since their error lies in the check arcs.

Run time
--------

The new measurement is cheap. We ran the 1.0 script and the new one at FF
on the tile at the same time, each on a core of its own: 112.0 s and 112.5 s.
Of the new session, loading took 16 s, the derated margin pass 55 s, the
nominal pass 39 s and the arrivals 0.4 s. ``make handoff`` took 5 min 41 s at
two jobs (tile derate sessions 121 to 126 s, block 42 to 44 s).

Not done, and not checked
-------------------------

* The transition tables of the FF views still come from the late analysis.
  They describe the output edge, which differs little between the two
  analyses at one driver, and we did not measure the difference.
* The top was not rebuilt on the new tile views, and sign-off did not run.
  The model accuracy figures above time r4's netlist with the new views.
* Check arcs indexed by the input transition were not written. Each index
  point needs both margin passes again, with ``set_input_transition`` on the
  port, about 94 s a point on the tile at FF. Six points (5 to 320 ps) would
  take the step from 112 s to about 680 s, more than twice. A table for the
  four ``scan_in`` ports alone (of 176 inputs with checks) should cost a few
  seconds a corner, but it was not tried, so on the 1.0 databases the
  49.42 ps at SS on the block's ``scan_in`` stands.
* The placed-database path that CI takes (``3_place.odb`` with estimated
  parasitics and an ideal clock) ran once at FF on 1.0's placed tile: 474
  tables matched within 0.0001 ps and moved by -15.66 to -0.54 ps.

Commands
--------

.. code-block:: text

   make --no-print-directory -j 2 -o cse_tile-final cse_tile-derated-views
   make --no-print-directory cse-tile-views
   make --no-print-directory handoff HANDOFF_JOBS=2
   make --no-print-directory handoff-accuracy HANDOFF_JOBS=2
   make --no-print-directory model-accuracy FLAT_JOBS=2
   make --no-print-directory derate-views-bad-case
   python3 flow/cse_tile/derate_views.py --view build/cse_tile/views/cse_tile_tt.lib \
       --margins build/cse_tile/views_derated/cse_tile_ff_margins.txt \
       --arrivals build/cse_tile/views_derated/cse_tile_ff_arrivals.txt --delay-arcs early \
       --database build/cse_tile/results/asap7/cse_tile/base/6_final.odb --sdc constraints/cse_tile.sdc \
       --output /tmp/cse_tile_ff.lib

The block's figures before the change come from ``flow/cse/derate_views.tcl``
run by hand (``openroad -no_init -threads 1``) on the release's block views
and the tile views that the top was built with, with ``VIEW_CORNER`` ff and
ss. Each session writes ``LEVEL_CORNER_delays.txt``, which lists every delay
arc with the view's figure, the early and late arrival and the move.
