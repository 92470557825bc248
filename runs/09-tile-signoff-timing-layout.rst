Sign-off of the routed tile: timing, layout and logic groups
============================================================

``signoff run signoff/cse_tile.toml --only timing,layout,logic`` on the p5
final database (commit 06fc125's configuration). The function group passes in
CI on every landing, and the decks were not run this session.

What passed: setup and hold in both modes at SS, TT and FF with extracted
parasitics and 5% OCV, clocks (a built tree, clock-pin slew, port-register
skew), electrical limits, the SDC against the specification's limits,
constraints and exceptions, corners, placement with taps, grid, routing, size.
Their only failures were pending rows that no longer cover a failing item;
those rows are removed.

.. code-block:: text

   figures: synth_cells=35885 die_area_um2=8383.7 core_area_um2=7988.2 cell_area_um2=4850
            wire_length_um=1.3737e+05 period_ns=0.889 setup_slack_ns=0.008917 hold_slack_ns=0.004278
   setup func SS +8.9 ps, TT +117.5 ps, FF +136.1 ps; hold func SS +21.4 ps, TT +14.6 ps, FF +4.3 ps
   setup shift SS +2,790 ps; clock latency 192.8 ps at SS, skew 24.6 ps, port skew 14.0 ps,
   clock slew 21.6 ps at TT

What failed: 61 nets of the scan-enable tree had no parasitics, and Yosys could
not read the final netlist (``Cannot add cell \reset_tree_0_0 because a
signal with the same name was already created``), so equiv, rtl, structure,
crossings, power and ir did not run. The reset-tree and scan-enable scripts
named each buffer's output net after the buffer. Commit 06fc125 gives the nets
a ``_net`` suffix; a fresh global placement has no cell named like a net, and
CI's tile steps pass with it. The timing figures above therefore leave out the
wire load of those 61 nets, and the routed tile must be placed and routed
again before its sign-off can be trusted.
