==========================
Avulsion-CSE integration
==========================

Avulsion-CSE is delivered as one hard macro, ``cse``, for the ASAP7 node ASIC.
It takes particles on a 64-bit AXI4-Stream, spreads their charges onto a
4 x 4 x 4 block of grid points (``POINT_DEPTH`` = 2) and returns the sums on
a second 64-bit AXI4-Stream, at 1.125 GHz (889 ps). Inside, eight copies of
the hardened tile ``cse_tile`` sit in two rows above a south strip that holds
the top's own logic and four SRAMs. The ports and their behaviour are
specified in ``doc/interface.rst``, and the design in
``doc/specification.rst``.

This is release 1.0: one ``make release`` of commit 9c84a04 from a fresh
clone (tile p6, block r4, ``runs/15-release.rst``) gives SIGNOFF PASS at both
levels, in the record runs and at the release bars, and every check of the
project's own passes. Every figure below names the run that made it; unless
it says otherwise, that is the release run r4 with its tile p6, or a
measurement taken by hand on the same build folder beside the run's later
parts.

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

Outline and pins
================

The outline is 460.944 x 231.12 um, which is 8,536 sites of 0.054 um by 856
rows of 0.27 um, so the macro lands on the row grid in any of the orientations
below. Every signal pin is on the south edge, on M5, 0.24 um deep. The
``s_axis`` group stands below the particle banks and the ``m_axis`` group below
the result banks, so neither stream crosses the strip. The scan pins are
spread along the whole edge.

.. list-table:: Signal pins on the south edge, west to east, by the x of each pin's west edge (hand-off LEF of r4)
   :header-rows: 1
   :widths: 34 10 56

   * - Pins
     - Count
     - x (um)
   * - ``scan_in``
     - 36
     - 7.584 to 438.528, spread
   * - ``rst_n``, ``scan_en``
     - 2
     - 62.304 and 66.864
   * - ``scan_out``
     - 36
     - 71.424 to 454.656, spread
   * - ``s_axis_tdata``, ``_tuser``, ``_tlast``, ``_tvalid``, ``_tready``
     - 68
     - 147.024 to 185.616, at 0.576 um
   * - ``clk``
     - 1
     - 245.088
   * - ``m_axis_tdata``, ``_tlast``, ``_tvalid``, ``_tready``
     - 67
     - 310.464 to 383.328, at 1.104 um

The order and place of every stream pin are in ``doc/cse_pin_order.csv``,
which follows the neighbours' pin order and was written at RTL freeze. The
supply pins are the M9 straps (Power).

Placing the four engines
------------------------

Both streams face the node's logic when the macro's south edge does. The
orientations that keep the pins on M5 and the M9 straps vertical are R0, MX,
MY and R180. Each of them puts the south edge either south or north.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - The node's logic lies
     - Orientation
     - Stream pins along the edge
   * - south of the engine
     - R0
     - west to east as in the pin-order file
   * - south of the engine
     - MY
     - reversed
   * - north of the engine
     - MX
     - west to east as in the pin-order file
   * - north of the engine
     - R180
     - reversed

For example, with the node's logic in a band across the middle of the chip,
the two engines above the band are placed R0 and the two below it MX, and all
four present the file's pin order to the band. We have not built or checked
the macro rotated by 90 degrees, which would turn the M5 pins and the M9
straps across their preferred direction, so an engine beside the logic has
no orientation that faces it.

Clock
=====

``clk`` is the only clock. It enters at x = 245.088 um on the south edge, and
the top's tree runs as a trunk along the strip with a branch up each outer
vertical channel to the tiles' own trees. ``clk`` must run while ``rst_n`` is
low.

.. list-table:: Clock arrival from the ``clk`` pin
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Stream input port registers (``s_axis``, 68), earliest to latest
     - 367.2 to 374.5 ps
     - 274.5 to 281.9 ps
     - 223.0 to 231.7 ps
   * - Stream output port registers (``m_axis``, 133), earliest to latest
     - 368.8 to 393.7 ps
     - 276.3 to 301.1 ps
     - 225.2 to 250.1 ps
   * - Scan port registers (72), earliest to latest
     - 363.7 to 396.6 ps
     - 277.0 to 301.0 ps
     - 225.5 to 248.1 ps
   * - Every flop of both levels (29,565), earliest to latest
     - 352.4 to 401.3 ps
     - 262.3 to 307.2 ps
     - 212.5 to 255.6 ps
   * - Mean over every flop
     - 376.6 ps
     - 289.4 ps
     - 240.9 ps
   * - Skew over every flop
     - 48.9 ps
     - 44.9 ps
     - 43.0 ps
   * - SRAM clock pins (4), earliest to latest
     - 381.7 to 426.6 ps
     - 288.7 to 331.9 ps
     - 236.0 to 279.8 ps
   * - Insertion, latest clock pin of both levels (an SRAM)
     - 426.6 ps
     - 331.9 ps
     - 279.8 ps

These are the late rising-edge arrivals in ``func``, from ``make
clock-arrival`` on r4: both routed netlists with their parasitics, each tile
instance with the tile's SPEF, one corner a session. The SRAMs have typical
models only, which the SS and FF sessions read, so their rows are estimates.
Flat timing of r4 gives the same insertion (426.6 ps at SS, 279.8 ps at FF).
It counts the SRAM clock pins with the flops, which gives its block skew of
74.2 ps at SS and 67.3 ps at FF. Its mean late arrival over both (376.6 ps
at SS, 240.8 ps at FF) is not the reference of the port budgets, which the
next subsection gives.

Sign-off of r4 measured 43.7 ps of skew over the top's own registers at SS,
with the tile views standing for the tiles. The limits are 595 ps of
insertion and 100 ps of skew across the block.

The Liberty views contain the whole tree. They are written with the routed
tree and its extracted parasitics, with no source latency, so every arc counts
from the ``clk`` pin and already holds the insertion. The ``clk`` pin also
carries ``min_clock_tree_path`` and ``max_clock_tree_path`` values, which the
chip's clock tree can balance against. The chip adds its own source latency,
uncertainty and on-chip variation.

Reference of the port budgets
-----------------------------

The port budgets do not count from the ``clk`` pin but from the clock pin of
one register. ``at_mean_arrival`` in the constraints takes the middle of the
early and the late arrival at every register that it counts, picks the
register whose middle lies nearest to their mean, and makes its clock pin the
``-reference_pin`` of every port delay. The timer then counts each maximum
delay from the late arrival at that pin and each minimum delay from the early
one. Sign-off reads the top's database with the tile's view, and in that
session ``at_mean_arrival`` leaves the blocks (the tiles and the SRAMs) out,
so it counts the 2,941 flops of the strip alone.

.. list-table:: Reference register at SS in ``func`` (``make port-reference`` on r4)
   :header-rows: 1
   :widths: 26 22 28 8 8 8

   * - Session
     - Registers counted
     - Reference pin
     - Early
     - Late
     - Middle
   * - as sign-off reads the block (top database, tile view, OpenROAD)
     - 2,941 strip flops
     - ``u_config/reach_triple[2]$_SDFFE_PN0P_/CLK``
     - 325.7 ps
     - 375.7 ps
     - 350.7 ps
   * - flat (both netlists and parasitics, OpenSTA)
     - 29,565 flops and 4 SRAM clock pins
     - ``u_tile_r1c3/g_point[2].u_point/table_triple[6]$_DFF_P_/CLK``
     - 325.0 ps
     - 376.7 ps
     - 350.9 ps

Sign-off reports the middle (350.7 ps) as its clock arrival and latency, and
its port skew of 16.0 ps is the distance of the farthest port register
(``u_streamer/skid_data[50]``, 366.7 ps) from that middle. The clock arrival
table above gives late arrivals, and its mean over every flop is 376.6 ps. The
26 ps between the two figures is therefore 25.0 ps between the early and the
late analysis at the reference register, which the 5% derates of the
constraints open along the whole tree, and 0.9 ps from the flops that each
mean takes in. Taken the same way, the two sessions agree within 1.1 ps,
and the port paths pass on either reference (+12.4 ps by sign-off, +8.47 ps
flat). The view session on sign-off's own SS extraction gives the same figures to
0.01 ps, so the parasitics play no part.

The arrivals above count from the ideal edge ahead of the ``BUFx4_ASAP7_75t_R``
that the constraints put on every input. That driver brings the edge to the
``clk`` pin at 23.5 ps (19.8 ps early), so sign-off's reference lies
R = 352.3 ps after the late edge at the pin. Every stream uses this
reference, whatever its own registers' arrival.

.. list-table:: Stream budgets at SS setup, counted from R = 352.3 ps after the edge at ``clk``
   :header-rows: 1
   :widths: 34 18 20 28

   * - Ports
     - Budget
     - Stream registers (late, flat)
     - Delay at the macro's pins in a chip SDC
   * - ``s_axis_tdata``, ``_tvalid``, ``_tuser``, ``_tlast``
     - 400 ps input delay
     - 367.2 to 374.5 ps
     - output delay 136.7 ps
   * - ``s_axis_tready``
     - 400 ps output delay
     - 369.9 ps
     - input delay 841.3 ps
   * - ``m_axis_tdata``, ``_tvalid``, ``_tlast``
     - 355 ps output delay
     - 368.8 to 393.3 ps
     - input delay 886.3 ps
   * - ``m_axis_tready``
     - 355 ps input delay
     - 368.8 to 393.7 ps
     - output delay 181.7 ps

A chip run that leaves the macro as a black box holds it to these budgets
with delays at the macro's pins, counted from the edge at its ``clk`` pin.
An input with budget B must reach the pin no later than R + B after that
edge, which is an output delay of 889 - B - R against the next edge. An
output with budget B leaves the chip B before the reference of the next
cycle, which is an input delay of 889 - B + R against the launching edge.
For example, the particles must reach ``s_axis_tdata`` by 752.3 ps after the
edge at ``clk``. In OpenSTA the edge at the pin can be named with
``-reference_pin``, as below for an instance ``u_cse`` (not run on a chip).

.. code-block:: tcl

   set_output_delay -clock clk -max 136.7 -reference_pin [get_pins u_cse/clk] \
     [get_pins {u_cse/s_axis_tdata[*] u_cse/s_axis_tvalid u_cse/s_axis_tuser u_cse/s_axis_tlast}]

With the Liberty views loaded these delays are not needed, because the check
arcs already hold the reference. Note that the chip's own driver gives the
pin another edge rate than the ``BUFx4``, which moves the tree's delays a
little. We have not measured by how much. The minimum delays of 0 ps count
from the early arrival at the same register (325.7 ps at SS, 305.9 ps after
the early edge at ``clk``). ``make port-reference`` measures SS only, so the
reference at FF, where hold is checked, is not given here.

Port timing
===========

The port budgets of the constraints count from the clock pin of one strip
register that ``at_mean_arrival`` picks (``constraints/cse.sdc``), not from
the ``clk`` pin: maximum delays from the late arrival there, minimum delays
from the early one. A 400 ps input budget therefore lets the data reach the
pin up to 752.3 ps after the edge at ``clk`` at SS (Reference of the port
budgets, above). The Liberty's check arcs give the exact requirement at each
pin, so the chip times the macro with them and needs the budgets only for its
own planning.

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
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 400 ps
     - input or output delay

Every minimum is 0 ps. Sign-off times the macro with a ``BUFx4_ASAP7_75t_R``
driving each input and 5 fF on each output. The Liberty views are written
without the driver, because ``write_timing_model`` would add its delay to
every arc, so their check arcs assume a sharp input edge. In ``shift`` every
port has 20% of the 5.0 ns period.

Reset
=====

``rst_n`` is active low and may be driven asynchronously, because the macro
synchronises it in two flops and then spreads it from one register to the
strip and all eight tiles. It must be low for at least two cycles with
``clk`` running. The Liberty still has setup and hold arcs on ``rst_n``, into
the first synchroniser flop, since the constraints give it the 400 ps input
budget to keep that path bounded. A chip that drives ``rst_n`` from another
clock can treat those arcs as a crossing into a synchroniser.

Counting edges from the first that samples a change, the internal reset
follows ``rst_n`` at the third edge in both directions. ``s_axis_tready`` and
``m_axis_tvalid`` are low in every cycle of internal reset, so no transfer
takes place, and everything in flight is lost. After release,
``s_axis_tready`` is high in the first cycle after the internal reset ends,
and a word offered in that cycle is accepted at the fourth edge. Engines that
share a reset net can leave reset one cycle apart, which does not matter,
because they work independently. The interface specification (Reset at the
ports) gives the port behaviour edge by edge.

Throughput
==========

Every grid point takes one particle a cycle, so the engine makes 64 pair
evaluations a cycle while its input flows. The limit is the drain chain. Every
set end puts a flag on the broadcast, and two flags must leave at least
``FLAG_SPACING`` = 38 cycles apart, or the last result of each row would be
overwritten. This gives the rule for the host.

* Sets of 38 or more in-reach particles, in any mix and with configuration
  words between them, never stall the input while ``m_axis_tready`` is high.
  The bench measured 64.000 pairs a cycle on mixed sets of 38 to 1,000
  particles (``+test=workload``), and sign-off's goal check of the release
  run reads 64 (``bench_pairs_per_cycle``, ``runs/signoff.csv``).
* A long run of shorter sets is taken at one set per 38 cycles, which is at
  most 29.6 million sets a second at 1.125 GHz. Sets of 20 particles measured
  34.5 pairs a cycle against 64 x 20 / 38 = 33.7, because the banks take the
  first sets ahead of the broadcast (``runs/02-throughput-mixed-sets.rst``).

Each set returns 32 beats, so at the shortest spacing the receiver must take
32 beats in every 38 cycles to keep ``m_axis_tready`` from stalling the input.
A pass over N particles holds the broadcast for N cycles plus its
configuration and flag words. The first particle reaches the last tile's
broadcast register 7 cycles after its bank read (``make latency``) and its
accumulator ten cycles later (the specification's tile stages).

Scan
====

The macro is full scan with 36 chains, each with its own ``scan_in`` and
``scan_out`` bit. Tile t = 4 x row + column owns chains 4t to 4t + 3, and the
strip owns chains 32 to 35. ``clk`` is also the shift clock, and every point's
clock gates open while ``scan_en`` is high.

.. list-table:: Chains (runs p6 and r4)
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Pins
     - Flops per chain
   * - 0 to 31, four per tile
     - ``scan_in[0:31]``, ``scan_out[0:31]``
     - 832
   * - 32 to 35, strip
     - ``scan_in[32:35]``, ``scan_out[32:35]``
     - 735 to 736

Shift runs at up to 200 MHz (5.0 ns), with 1.0 ns for each port outside the
macro and minimum delays of 0 ps. Sign-off holds ``scan_en`` constant in each
mode (low in ``func``, high in ``shift``), so its own transitions are timed
only in the flow, which allows them four functional periods (3.56 ns). The
test program should therefore change ``scan_en`` at least one shift period
before the next edge of ``clk``.

The chains are stitched in the layout and the RTL ties ``scan_out`` low, so
a chip-level scan insertion must work from the netlist or from this table,
not from the RTL. It must connect all 36 ``scan_in`` and ``scan_out`` pins to
its own chains or compressor, drive ``scan_en`` from its test controller and
shift through ``clk``. The macro has no test clock, test reset or wrapper
chain of its own.

Power
=====

The macro has one supply, ``VDD``, and its ground, ``VSS``. Their pins are the
M9 straps of the macro's mesh, 2 um wide and every 7.2 um for each rail, with
M8 straps of the same pitch below them (r4). Signals stay on M1 to M7.

The static drop limit is 3% per rail, shared as 0.5% in the tile and 2.5% at
the top, because the drops of the two levels add. Sign-off measured 0.44% in
the tile (p6) and 1.175% on ``VDD`` and 1.04% on ``VSS`` at the top (r4), at
the TT workload power, with every tile at its own run's 16.76 mW and each
SRAM at its Liberty's power plus 6 mW. The SRAMs' share makes the top's drop
an estimate. The top's figures hold only for supplies fed from
bumps at the points that ``scripts/power_sources.tcl`` derives and
``signoff/cse.toml`` states. They are 16 um pads, in rows 28.89 um apart that
take turns between the rails, 40 pads per rail. The drop in the chip's own
grid, package and bumps comes on top of the 3%.

.. list-table:: Bump centres in the macro's own coordinates (R0)
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - x (um)
     - y (um)
   * - ``VDD``
     - 21.6 + 43.2 k, k = 0 to 9
     - 14.445, 72.225, 130.005, 187.785
   * - ``VSS``
     - 43.2 k, k = 1 to 10
     - 43.335, 101.115, 158.895, 216.675

The bumps move with the orientation. Under MX, for example, the ``VDD`` rows
land where R0 has its ``VSS`` rows, so a chip with one fixed bump array needs
the drop run again with its own map.

.. list-table:: Power on the workload (``+test=workload``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - SS
     - TT
     - FF
   * - ``cse``, one engine
     - 160.1 mW
     - 182.7 mW
     - 231.9 mW
   * - of which the eight tiles
     - 113.2 mW
     - 134.1 mW
     - 179.3 mW
   * - of which the four SRAMs (estimate)
     - 36.7 mW
     - 36.7 mW
     - 36.7 mW
   * - ``cse_tile``, one tile
     - 14.2 mW
     - 16.8 mW
     - 22.4 mW
   * - leakage of one tile
     - 0.47 mW
     - 0.05 mW
     - 0.03 mW

Each figure is one sign-off power run (``make power-corners``) on the
workload, at the signed-off period, with extracted parasitics, on the
release build (p6 and r4), taken by hand from the commit that adds the
target. The TT figures equal those of the record runs. At the top, every
tile counts at the tile's total of the same corner. The SRAMs count with
their Liberty's typical power plus a set 6 mW each, the same at every
corner, so their share and every total of the engine are estimates. The SS
corner is the hot one, which explains its leakage. The drop figures above
are at TT, and the drop was not analysed at SS or FF.

The abstract obstructs M1 to M9 from x = 0.133 to 460.217 um and from
y = 0 to 229.901 um (hand-off LEF of r4), so the chip routes nothing across the macro and
reaches its supply only through the M9 pins from above.

What the views leave out
========================

* The SRAMs have only typical Liberty models, which the SS and FF timing
  reads with a 10% derate, so every figure on a path through an SRAM is an
  estimate.
* The block's Liberty is written with the tile's Liberty standing in for each
  tile, so the block view's arcs into and out of a tile (the scan pins of
  chains 0 to 31) rest on an abstract and are estimates. The tile view's
  checks are scalars at a sharp edge, while the long routes to the upper
  tiles' ``scan_in`` pins arrive with a slow edge. We take this to be why
  the block view is optimistic at SS on those ports (measured below, not
  shown arc by arc).
* A Liberty delay arc holds one table for each transition, and
  ``write_timing_model`` fills it from the late analysis. At FF the view's
  earliest clock-to-output is then later than the block's own. We take this
  to be why the view is optimistic for hold at the outputs (measured below,
  not shown arc by arc).
* ``make handoff-accuracy`` measures the block view against flat timing of
  both netlists at every port, as the slack from the view less the flat
  slack. On the release build (r4) the view is up to 49.4 ps optimistic at SS
  setup (``scan_in[19]``, the scan inputs of the upper tiles), within
  0.01 ps on the stream inputs and 0.5 ps on the stream outputs, and up to
  16.9 ps optimistic at FF hold (``scan_out[28]``; ``m_axis_tdata`` 10.2 to
  13.2 ps, ``m_axis_tvalid`` 14.9 ps, ``s_axis_tready`` 11.1 ps). At FF the
  scan inputs are pessimistic by up to 19.6 ps (``scan_in[16]``). A chip that
  times hold on the stream outputs from the fast view should keep about
  15 ps of margin there.
* The Liberty views hold the ``func`` mode only, with scalar check arcs at a
  sharp input edge, and no power or leakage. ``shift`` is timed from the
  netlist, the SPEF and the mode's SDC.
* The SPEF of each corner comes from one extraction. The rules hold a single
  process corner, as in sign-off, so the SS, TT and FF files are the same.
* Each LEF is an abstract. It obstructs every layer that its level uses (M1
  to M9 for the block, M1 to M6 for the tile) and has no antenna figures.
* The netlist holds the SRAMs as black boxes and leaves out the physical-only
  cells (taps and fillers).
* The SDC files of both levels read ``/opt/signoff/sdc.tcl`` for
  ``at_mean_arrival``, which picks the reference register from the loaded
  design, so they need the routed netlist and its parasitics. Several
  registers lie within a few ps of the mean arrival, and another tool or
  another reading of the parasitics can pick a different one of them.

Hand-off files
==============

``make handoff`` writes the views of both levels from their routed databases
into ``build/handoff`` (``HANDOFF_OUT`` moves it). It never builds a routed
database and stops when one is missing. Each step is stamped by the content of
its inputs, so a second run redoes only what changed. The Liberty and LEF are
written by ``flow/cse_tile/write_views.tcl`` and ``flow/cse/write_views.tcl``
with each corner in an OpenROAD session of its own, because with several
corners loaded the fast view would get the slow clock-to-output. The
``derate_views.tcl`` of each level then adds the 5% derates of the level's
SDC to the setup and hold arcs, which ``write_timing_model`` leaves out. The
block is written on the tile's derated views.

.. list-table:: Files of each level (LEVEL is ``cse`` or ``cse_tile``)
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``LEVEL/LEVEL.gds``
     - layout, a copy of ``6_final.gds`` (the block's has the tile merged)
   * - ``LEVEL/LEVEL.lef``
     - abstract, written in the SS session
   * - ``LEVEL/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views with derated check arcs
   * - ``LEVEL/LEVEL.v``
     - routed gate-level netlist, a copy of ``6_final.v``
   * - ``LEVEL/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics from ``extract_parasitics`` with ``rcx_patterns.rules``
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, read as sign-off reads them
   * - ``LEVEL/constraints/``
     - the level's SDC sources, which the mode files read
   * - ``cse/cse_pin_order.csv``
     - stream pin order
   * - ``model/cse_model.py``, ``model/exp_table.py``
     - bit-exact reference model and its table generator (Python 3)
   * - ``MANIFEST.csv``
     - size and sha256 of every file, the commit, and the database each
       level came from

A mode file sets ``SIGNOFF_MODE`` and ``::clock_tree_built`` and sources the
level's constraints in the order of ``signoff/LEVEL.toml``. A tool reads it
with ``read_sdc`` after the netlist and the SPEF, because the port budgets
count from the propagated clock. In the release run the whole hand-off took 8.0
minutes on two sessions at a time (29 files and the manifest, commit 9c84a04,
work tree clean).

Rebuilding
==========

The repository builds from its own checkout with the installed tools:
OpenROAD-flow-scripts with its ASAP7 platform (``FLOW_HOME``) and the
``signoff`` command. ``make signoff`` rebuilds every level from a clean
checkout to GDS and runs sign-off with the project's own checks. It takes
hours. Build results go to ``build/``, which make creates.
