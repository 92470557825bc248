==========================
Avulsion-CSE integration
==========================

Avulsion-CSE is delivered as one hard macro, ``cse``, for the ASAP7 node ASIC.
It takes particles on a 64-bit AXI4-Stream, spreads their charges onto a
4 x 4 x 4 block of grid points (``POINT_DEPTH`` = 2) and returns the sums on
a second 64-bit AXI4-Stream, at 1.125 GHz. The outline is 460.944 x
231.12 um, and the LEF gives the final one. Both streams and the clock sit
on the south edge, and the pin-order file and the LEF give the place of every
pin. The ports and their behaviour are specified in ``doc/interface.rst``, and
the design in ``doc/specification.rst``.

Deliverables
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS of ``cse`` and ``cse_tile``
     - layout of the block, and of the tile that it places eight times
   * - LEF of ``cse`` and ``cse_tile``
     - outline, pins and obstructions
   * - Liberty of ``cse`` and ``cse_tile``
     - timing models at SS, TT and FF
   * - netlist, SPEF and SDC
     - the routed block's gate-level netlist, its parasitics and its
       constraints by mode
   * - pin-order file (``doc/cse_pin_order.csv``)
     - the order and place of the ``s_axis`` and ``m_axis`` pins on the south
       edge, matching the neighbours' pin order, written at RTL freeze
   * - ``model/cse_model.py``
     - the bit-exact reference model, Python 3 with the standard library only

The chip's own checks need only the block's views. The tile's views are
delivered beside them because the block contains the tile.

Four engines
============

The node carries four engines, one per quarter of its home grid. The other
three are instances of the same macro, with the same views, and nothing in the
macro tells the instances apart. Each instance has its own streams and its
own scan pins, and all four take the same clock.

The host covers its quarter block by block. For each 4 x 4 x 4 block of grid
points it writes the origin, then sends the particles near the block and
closes the set with TLAST. The engine itself drops the particles that are out
of reach. The origin word also closes any set still open. A set gives one
result set in every case, and result sets return in the order the sets were
closed, so the host can match them without counting survivors.

Clock and reset
===============

``clk`` is the only clock. The macro's own insertion delay is at most 595 ps
from the ``clk`` pin, and the Liberty models include it, so the chip balances
its tree against the latency that the models give. ``clk`` must run while
``rst_n`` is low.

``rst_n`` is active low and may be driven asynchronously, because the macro
synchronises it. Its minimum width and the port behaviour around it are in
the interface specification (Reset at the ports). Engines that share a reset
net can leave reset one cycle apart, which does not matter, because they work
independently.

Port timing
===========

The stream budgets count from the mean arrival of ``clk`` at the macro's port
registers, not from its ``clk`` pin. The Liberty arcs count from the pin, with
the insertion included, and the chip times the macro with them.

.. list-table:: Port budgets in ``func`` (889 ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Budget outside the macro
     - Kind
   * - ``s_axis_tdata``, ``_tvalid``, ``_tuser``, ``_tlast``
     - 400 ps
     - input delay
   * - ``s_axis_tready``
     - 400 ps
     - output delay
   * - ``m_axis_tdata``, ``_tvalid``, ``_tlast``
     - 355 ps
     - output delay
   * - ``m_axis_tready``
     - 355 ps
     - input delay
   * - other ports
     - 400 ps
     - input or output delay

The macro is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF
on each output. In ``shift`` every port has 20% of the 5.0 ns period.

Scan
====

The macro is full scan with 36 chains, and every chain has its own
``scan_in`` and ``scan_out`` bit. The specification (Modes and test) maps the
chains to the tiles and the strip. ``scan_en`` high selects shift at up to
200 MHz, and ``scan_en`` must be low in functional operation. The clock gates of the grid
points open while ``scan_en`` is high. The chain lengths are given with the
netlist.

Supply
======

The macro has one supply, ``VDD``, and its ground, ``VSS``. Their pins are the
stripes of the macro's M8 and M9 mesh, and the chip's grid connects to them
there. Signals stay on M1 to M7. The macro's static drop limit is 3% of the
supply, 0.5% in the tile and 2.5% at the top, measured from those pins with
the feed points that its sign-off configuration states. The drop on the
chip's grid comes on top of that, so the chip should feed the mesh at those
points or more densely. Each SRAM is counted at 6 mW, and the tile's power
comes from the workload run.

Rebuilding
==========

The repository builds from its own checkout with the installed tools:
OpenROAD-flow-scripts with its ASAP7 platform (``FLOW_HOME``) and the
``signoff`` command. ``make signoff`` rebuilds every level from a clean
checkout to GDS, writes the hand-off views and runs sign-off with the
project's own checks. It takes hours. Build results go to ``build/``, which
make creates.
