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

This is release 1.3: one ``make release`` of commit ae08c06 from a fresh
clone (block r9 with its tile p12, ``runs/28-release-1.3.rst``) gives SIGNOFF
PASS at both levels, in the record runs and at the release bars, and every
check of the project's own passes. The same run takes every measurement that
these notes cite, so none of them is taken by hand. Release 1.3 changes only
the streamer's count of complete sets, which matters at D = 1, and its layout
and every figure below are those of release 1.2 (block r8 with its tile p11,
``runs/26-release-1.2.rst``), where the figures were first measured. Unless a
figure names another run, it comes from r8 with p11 and was measured again,
with the same result, on r9 with p12.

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

.. list-table:: Signal pins on the south edge, west to east, by the x of each pin's west edge (hand-off LEF of r8)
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
vertical channel to the tiles' own trees. When ``clk`` must run and when it
may stop is given in ``doc/interface.rst`` (Reset at the ports).

.. list-table:: Clock arrival from the ``clk`` pin (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Stream input port registers (``s_axis``, 68), earliest to latest
     - 364.39 to 371.82
     - 273.92 to 282.98
     - 223.56 to 233.70
   * - Stream output port registers (``m_axis``, 133), earliest to latest
     - 361.59 to 407.85
     - 272.83 to 317.75
     - 223.55 to 268.28
   * - Scan port registers (72), earliest to latest
     - 351.89 to 396.88
     - 269.85 to 301.82
     - 219.34 to 248.86
   * - Every flop of both levels (29,989), earliest to latest
     - 345.65 to 415.55
     - 263.44 to 324.10
     - 214.90 to 273.89
   * - Mean over every flop
     - 369.92
     - 283.89
     - 236.03
   * - Skew over every flop
     - 69.90
     - 60.66
     - 58.99
   * - SRAM clock pins (4), earliest to latest
     - 380.67 to 441.75
     - 287.91 to 349.56
     - 236.40 to 299.08
   * - Insertion, latest clock pin of both levels (an SRAM)
     - 441.75
     - 349.56
     - 299.08

These are the late rising-edge arrivals in ``func``, from ``make
clock-arrival`` on r8: both routed netlists with their parasitics, each tile
instance with the tile's SPEF, one corner a session. The SRAMs have typical
models only, which the SS and FF sessions read, so their rows are estimates.
The flop count includes the spare flops (48 in each tile, 40 in the strip).
The latest flop is in the strip (``u_streamer/word_data[253]``, 415.55 ps at
SS), while the tiles' flops end at 397.42 ps. Flat timing of r8 gives the same insertion (441.8 ps at
SS, 299.1 ps at FF). It counts the SRAM clock pins with the flops, which
gives its block skew of 96.1 ps at SS and 84.2 ps at FF. Its mean late
arrival over both (369.9 ps at SS, 236.0 ps at FF) is not the reference of
the port budgets, which the next subsection gives.

Sign-off of r8 measured 56.1 ps of skew over the top's own registers, with
the tile views standing for the tiles. The limits are 595 ps of insertion and
100 ps of skew across the block.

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
so it counts the 2,981 flops of the strip alone.

.. list-table:: Reference register at SS in ``func`` (``make port-reference`` on r8, ps)
   :header-rows: 1
   :widths: 26 22 28 8 8 8

   * - Session
     - Registers counted
     - Reference pin
     - Early
     - Late
     - Middle
   * - as sign-off reads the block (top database, tile view, OpenROAD)
     - 2,981 strip flops
     - ``u_replay/since_flag[4]$_SDFFE_PP0N_/CLK``
     - 324.12
     - 373.67
     - 348.89
   * - flat (both netlists and parasitics, OpenSTA)
     - 29,989 flops and 4 SRAM clock pins
     - ``u_tile_r0c1/cutoff_squared[10]$_SDFFE_PN0P_/CLK``
     - 319.16
     - 369.77
     - 344.47

Sign-off reports the middle (348.9 ps) as its clock arrival and latency. Its
port skew of 30.0 ps at SS is the distance of the farthest port register
(``u_streamer/skid_data[63]``, 378.9 ps) from that middle. The clock arrival
table above gives late arrivals, and its mean over every flop is 369.92 ps.
The 21.03 ps between the two figures are the 24.78 ps between the middle and
the late arrival at the reference register, which the 5% derates of the
constraints open along the whole tree, less the 3.75 ps by which the mean
over every flop lies below that late arrival. The flat session also counts
the tiles' flops, whose middle lies 4.90 ps before the strip's on average, so
it picks a tile register whose late arrival is 3.90 ps earlier than the
view's. The port paths pass on either reference (+38.5 ps on the worst output
path by sign-off, +28.47 ps on the port paths flat). On the 1.0 build
(``runs/19-port-reference.rst``) the view session gave the same figures on
sign-off's own SS extraction, so the parasitics play no part. That was not
repeated on r8.

The arrivals above count from the ideal edge ahead of the ``BUFx4_ASAP7_75t_R``
that the constraints put on every input. That driver and the short net
behind the pin bring the edge to the first cell of the tree
(``trunk_center/A``) at 23.80 ps late and 20.13 ps early. We take this as the
edge at the ``clk`` pin, so sign-off's reference lies
R = 373.67 - 23.80 = 349.87 ps after the late edge at the pin. Every stream
uses this reference, whatever its own registers' arrival.

.. list-table:: Stream budgets at SS setup, counted from R = 349.87 ps after the edge at ``clk``
   :header-rows: 1
   :widths: 34 18 20 28

   * - Ports
     - Budget
     - Stream registers (late, flat)
     - Delay at the macro's pins in a chip SDC
   * - ``s_axis_tdata``, ``_tvalid``, ``_tuser``, ``_tlast``
     - 400 ps input delay
     - 364.39 to 371.82 ps
     - output delay 139.1 ps
   * - ``s_axis_tready``
     - 400 ps output delay
     - 366.41 ps
     - input delay 838.9 ps
   * - ``m_axis_tdata``, ``_tvalid``, ``_tlast``
     - 355 ps output delay
     - 361.59 to 396.39 ps
     - input delay 883.9 ps
   * - ``m_axis_tready``
     - 355 ps input delay
     - 361.59 to 407.85 ps
     - output delay 184.1 ps

A chip run that leaves the macro as a black box holds it to these budgets
with delays at the macro's pins, counted from the edge at its ``clk`` pin.
An input with budget B must reach the pin no later than R + B after that
edge, which is an output delay of 889 - B - R against the next edge. An
output with budget B leaves the chip B before the reference of the next
cycle, which is an input delay of 889 - B + R against the launching edge.
For example, the particles must reach ``s_axis_tdata`` by 749.9 ps after the
edge at ``clk``. In OpenSTA the edge at the pin can be named with
``-reference_pin``, as below for an instance ``u_cse`` (not run on a chip).

.. code-block:: tcl

   set_output_delay -clock clk -max 139.1 -reference_pin [get_pins u_cse/clk] \
     [get_pins {u_cse/s_axis_tdata[*] u_cse/s_axis_tvalid u_cse/s_axis_tuser u_cse/s_axis_tlast}]

With the Liberty views loaded these delays are not needed, because the check
arcs already hold the reference. Note that the chip's own driver gives the
pin another edge rate than the ``BUFx4``, which moves the tree's delays a
little. We have not measured by how much.

The minimum delays of 0 ps count from the early arrival at the reference
register. At SS that is the register above (324.1 ps, 304.0 ps after the early
edge at ``clk``). The hold target applies at FF, though, and
``at_mean_arrival`` picks its register afresh in every session, so sign-off's
FF session counts from another strip flop. ``make port-reference`` times FF
in the same two ways as SS. Sign-off's timing check of r8 at FF names the
same pin as the view session, with a middle of 217.897 ps, in both modes.

.. list-table:: Reference register at FF in ``func`` (``make port-reference`` on r8, ps)
   :header-rows: 1
   :widths: 26 22 28 8 8 8

   * - Session
     - Registers counted
     - Reference pin
     - Early
     - Late
     - Middle
   * - as sign-off reads the block (top database, tile view, OpenROAD)
     - 2,981 strip flops
     - ``u_feeder/stage_value[60]$_DFF_P_/CLK``
     - 202.22
     - 233.58
     - 217.90
   * - flat (both netlists and parasitics, OpenSTA)
     - 29,989 flops and 4 SRAM clock pins
     - ``u_tile_r1c2/g_point[3].u_point/gated_product[8]$_DFF_P_/CLK``
     - 204.14
     - 236.08
     - 220.11

The hold paths of every port family count from the early arrival at the
view's reference, 202.22 ps, and the first cell of the tree sees the early
edge 11.38 ps after the ideal one. The hold budgets therefore count from
R_FF = 202.22 - 11.38 = 190.84 ps after the early edge at the ``clk`` pin.
The flat session counts from 204.14 ps, because it also takes in the tiles'
flops, whose early arrivals are 2.1 ps later than the strip's on average.

A minimum delay of 0 ps on an input means that the data must not change
before R_FF after the edge at ``clk``, which is a minimum output delay of
-R_FF in the chip SDC. On an output it means that the macro's data does not
change before R_FF after the launching edge, which is a minimum input delay of
R_FF. The chip therefore has to hold the macro's inputs for 191 ps after its
own edge at the ``clk`` pin, because the macro's tree delays the port
registers by about that much.

In the view session the hold paths of every stream count from 202.22 ps, so
every stream has the same reference in the table below.

.. list-table:: Stream hold at FF, counted from R_FF = 190.84 ps after the early edge at ``clk``
   :header-rows: 1
   :widths: 28 16 20 14 22

   * - Ports
     - Budget
     - Stream registers (early, flat)
     - Reference after the edge at ``clk``
     - Minimum delay at the macro's pins in a chip SDC
   * - ``s_axis_tdata``, ``_tvalid``, ``_tuser``, ``_tlast``
     - 0 ps input delay
     - 194.71 to 202.48 ps
     - 190.84 ps
     - output delay -190.8 ps
   * - ``s_axis_tready``
     - 0 ps output delay
     - 196.47 ps
     - 190.84 ps
     - input delay 190.8 ps
   * - ``m_axis_tdata``, ``_tvalid``, ``_tlast``
     - 0 ps output delay
     - 194.20 to 220.74 ps
     - 190.84 ps
     - input delay 190.8 ps
   * - ``m_axis_tready``
     - 0 ps input delay
     - 194.20 to 229.56 ps
     - 190.84 ps
     - output delay -190.8 ps
   * - ``rst_n``
     - 0 ps input delay
     - 198.47 ps
     - 190.84 ps
     - output delay -190.8 ps
   * - ``scan_in``
     - 0 ps input delay
     - 189.96 to 215.38 ps
     - 190.84 ps
     - output delay -190.8 ps
   * - ``scan_out``
     - 0 ps output delay
     - 189.79 to 215.23 ps
     - 190.84 ps
     - input delay 190.8 ps

``scan_en`` has no timed path in either of sign-off's modes, which hold it by
case analysis. Its minimum delay names the same pin, so a chip SDC gives it
the same -190.8 ps. As for setup, the Liberty's FF view already holds these
figures in its hold arcs, and a chip run that loads it needs none of them.

.. code-block:: tcl

   set_output_delay -clock clk -min -190.8 -reference_pin [get_pins u_cse/clk] \
     [get_pins {u_cse/s_axis_tdata[*] u_cse/s_axis_tvalid u_cse/s_axis_tuser u_cse/s_axis_tlast}]
   set_input_delay -clock clk -min 190.8 -reference_pin [get_pins u_cse/clk] \
     [get_pins {u_cse/m_axis_tdata[*] u_cse/m_axis_tvalid u_cse/m_axis_tlast}]

Both corners were measured inside ``make release`` by ``make port-reference``
on r8's and p11's routed databases and the tile's views of that build, in
``func`` only.

Port timing
===========

The port budgets of the constraints count from the clock pin of one strip
register that ``at_mean_arrival`` picks (``constraints/cse.sdc``), not from
the ``clk`` pin: maximum delays from the late arrival there, minimum delays
from the early one. A 400 ps input budget therefore lets the data reach the
pin up to 749.9 ps after the edge at ``clk`` at SS (Reference of the port
budgets, above). The Liberty's check arcs give the exact requirement at each
pin, so the chip times the macro with them and needs the budgets only for its
own planning.

Within these budgets the least setup slack of r8 at SS in ``func`` is
+24.6 ps at an input (``m_axis_tready``) and +38.5 ps at an output
(``scan_out[28]``), from ``make cse-port-slack``
(``build/checks/port_slack/func.txt``). The stream inputs other than
``m_axis_tready`` keep at least +183.9 ps, and the stream outputs at least
+179.0 ps.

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
driving each input and 5 fF on each output. The block's Liberty views are
written without the driver, because ``write_timing_model`` would add its delay
to every arc, so their check arcs assume a sharp input edge. In ``shift`` every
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

.. list-table:: Chains (runs p11 and r8)
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Pins
     - Flops per chain
   * - 0 to 31, four per tile
     - ``scan_in[0:31]``, ``scan_out[0:31]``
     - 844
   * - 32 to 35, strip
     - ``scan_in[32:35]``, ``scan_out[32:35]``
     - 745 to 746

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
M8 straps of the same pitch below them (r8). Signals stay on M1 to M7.

The static drop limit is 3% per rail, shared as 0.5% in the tile and 2.5% at
the top, because the drops of the two levels add. Sign-off measured 0.33% on
``VDD`` and 0.27% on ``VSS`` in the tile (p11), and 0.91% on ``VDD`` and 1.32%
on ``VSS`` at the top (r8), at the TT workload power, with every tile at its
own run's 16.95 mW and each SRAM at its Liberty's power plus 6 mW. The SRAMs'
share makes the top's drop an estimate. The top's figures hold only for
supplies fed from bumps at the points that ``scripts/power_sources.tcl`` derives and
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
     - 161.5 mW
     - 184.3 mW
     - 234.1 mW
   * - of which the eight tiles
     - 114.5 mW
     - 135.6 mW
     - 181.4 mW
   * - of which the four SRAMs (estimate)
     - 36.7 mW
     - 36.7 mW
     - 36.7 mW
   * - ``cse_tile``, one tile
     - 14.32 mW
     - 16.95 mW
     - 22.67 mW
   * - leakage of one tile
     - 0.48 mW
     - 0.05 mW
     - 0.03 mW

Each figure is one sign-off power run (``make power-corners``) on the
workload, at the signed-off period, with extracted parasitics. ``make
release`` runs them at both levels on its own build (p11 and r8) and lists
them in ``build/checks/power_corners/summary.txt``. The TT figures equal
those of the record runs. At the top, every tile counts at the tile's total
of the same corner, so the tiles' row is eight times the tile's total and
the SRAMs' row is the rest of the macro power. The SRAMs count with their
Liberty's typical power plus a set 6 mW each, the same at every corner, so
their share and every total of the engine are estimates. The SS
corner is the hot one, which explains its leakage. The drop figures above
are at TT, and the drop was not analysed at SS or FF.

The abstract obstructs M1 to M9 from x = 0.067 to 460.217 um and from
y = 0 to 229.901 um (hand-off LEF of r8), so the chip routes nothing across the macro and
reaches its supply only through the M9 pins from above.

What the views leave out
========================

* The SRAMs have only typical Liberty models, which the SS and FF timing
  reads with a 10% derate, so every figure on a path through an SRAM is an
  estimate.
* The block's Liberty is written with the tile's Liberty standing in for each
  tile, so the block view's arcs into and out of a tile (the scan pins of
  chains 0 to 31) rest on an abstract and are estimates.
* A Liberty delay arc holds one table for each output transition, and the
  chip reads the same table in its early and its late analysis. The SS and TT
  views carry the late arrival. The FF views, which the chip reads for hold,
  carry the early one (``runs/16-view-arcs.rst``). Their transition tables
  still come from the late analysis.
* The tile view is written with a late edge of 30 ps at every input other
  than the clock and 70 ps at ``ft_bcast_south``, which the strip drives with
  a slow edge, and with ideal early edges, which is the safe side for hold
  (``runs/17-tile-input-edges.rst``). The block's own inputs are still
  assumed to have an ideal edge.
* The Liberty views hold the ``func`` mode only, with scalar check arcs and
  no power or leakage. ``shift`` is timed from the netlist, the SPEF and the
  mode's SDC.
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

How far the views can be trusted
--------------------------------

``make handoff-accuracy`` times both levels' views against flat timing of
both netlists with their parasitics. The block view is compared at every
port of ``cse`` and the tile view on every neighbour and feedthrough path of
the eight positions. Each figure is the slack from the view less the flat
slack, so a figure above zero is optimistic. The specification's bars are at
most +15 ps at SS setup and +5 ps at FF hold, and at least -20 ps, in both
modes. The release run passed them at both levels, and its two modes agree
within 0.01 ps.

.. list-table:: View less flat slack in the release run (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Ports or paths
     - SS setup
     - FF hold
   * - block, stream and reset inputs
     - -0.01 to 0.00
     - -0.01 to 0.00
   * - block, stream outputs (``m_axis_*``, ``s_axis_tready``)
     - +0.28 to +0.46
     - -0.42 to -0.23
   * - block, ``scan_in`` (36)
     - -10.15 to 0.00
     - -0.24 to +1.00
   * - block, ``scan_out`` (36)
     - +0.29 to +5.82
     - -3.22 to -0.30
   * - tile, neighbour paths (600)
     - -4.32 to -0.38
     - -2.04 to -0.99
   * - tile, drain feedthrough (32)
     - +1.94 to +4.05
     - -4.66 to -3.57
   * - tile, broadcast feedthrough (67)
     - -13.12 to -8.68
     - -4.68 to -2.80

The block was compared at 208 ports (``scan_en`` is timed in neither run) and
the tile on 699 paths. The worst optimism is +5.82 ps at SS on
``scan_out[3]`` and +1.00 ps at FF on ``scan_in[5]``. The worst pessimism
is -13.12 ps, on the broadcast feedthrough from ``u_tile_r0c0`` into
``u_tile_r1c0``. The per-port tables are in
``build/handoff/work/accuracy/report.txt``.

Spare cells and metal-only changes
==================================

Both levels carry spare cells, so that a late fix can be made in the metal
layers alone. The plan is in the specification's section on spare cells.
The flow creates the spares after global placement: 24 groups in the tile
and 20 in the strip, each of four INVx1, three NAND2x1, three NOR2x1, one
each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2 and XNOR2x2, two BUFx2,
two SDFHx1 and one TIELOx1. Every spare is named ``spare_gNN_CELL_K``.

.. list-table:: Spare inventory
   :header-rows: 1
   :widths: 16 18 16 16 34

   * - Level
     - Groups
     - Cells
     - Area
     - Reach (plan)
   * - ``cse_tile``
     - 24 (6 x 4)
     - 504, of them 48 flops
     - 59.14 um^2
     - 15 um
   * - ``cse``
     - 20 (10 x 2)
     - 420, of them 40 flops
     - 49.28 um^2
     - 35 um

``make spare-cells`` lists every spare with its place and connections in
``build/checks/spare_cells/LEVEL.tsv``, and ``runs/cse_tile_spares.png`` and
``runs/cse_spares.png`` show where the groups lie. A spare gate has its
inputs on its group's tie-low net and its output open. It is ``dont_touch``.
A spare flop is a scan flop on the clock tree and on a scan chain, with its
``D`` on the tie net. A patch that takes one moves its ``D`` and adds loads
to its ``QN``, and the flop stays in its chain.

A round is a scripted stage. A patch file names new nets and pin moves
(``net NAME``, ``connect INST PIN NET``), and the language has no command
that adds, removes, moves or resizes a cell. ``flow/eco/metal_eco.tcl``
reads the level's signed-off ``6_final.odb``, applies the patch, destroys the
wires of every net that the patch touched, routes them again by incremental
global and detailed routing, and hands the result to the flow's own final
stage, which extracts it and writes the GDS. The views are then written as
for a release. The round's make targets (``mk/eco.mk`` and
``mk/rehearsal.mk``) were written for the rehearsal on release 1.2 and run at
commit 5543625. Later commits leave them out of the build, so a round on a
later release starts from those two files with its own patch. The procedure
for a real change is:

#. Change the RTL and resynthesise it (``make rehearsal-tile-synth`` and
   ``make rehearsal-top-synth`` show how).
#. Read the changed registers' fan-in cones in the new netlist with
   ``scripts/netlist_cone.py`` and keep them beside the patch.
#. Map each cone onto spare cells of the nearest group, on the nets of the
   routed database (a port's net behind its buffer, a register's ``QN``),
   and write the patch.
#. Run the round, then sign off with a configuration that adds ``[frozen]``
   against the start database and takes the new netlist as ``files.synth``
   (``scripts/rehearsal_signoff.py`` writes one from a level's own).

The round's detailed router ends after pass 1 in the tile, because its pass 2
stops on the release database with a pin that has no access point in the
round's session (``DRT-1231``). At the top it runs to pass 6, because pin
access shorts between a patch net and a routed net at abutting cells come
back after pass 1 whatever is routed again. A violation that pairs a patch
net with a routed signal net sends both back for another route, three
routes at most, and the round stops on any violation left on the patch.

The rehearsal change (the specification's section on it) was carried out in
this way on release 1.2's databases (``runs/26-release-1.2.rst``) and signed
off at both levels with ``[frozen]`` and ``equiv``:

.. list-table:: Rehearsal rounds on release 1.2
   :header-rows: 1
   :widths: 16 26 16 14 28

   * - Level
     - Spares taken
     - Connections, nets
     - Round time
     - Sign-off's figures
   * - ``cse_tile``
     - NOR2, NAND2, XNOR2 of group 01
     - 10, 8
     - 13.8 min
     - 0 cells added, moved or resized; 36 other nets rerouted, all clock
       nets at the 16 clock gates
   * - ``cse``
     - flop, NAND2, XNOR2, INV, NOR2 of group 09, XOR2 of group 07
     - 16, 13
     - 21.1 min
     - 0 cells added, moved or resized; 8 other nets rerouted, 4 of them register tree clock nets

The round time runs from the copy of the start database to the final GDS,
at 8 threads on a machine that was running a release beside it, so a quiet
machine will take less. Most of it is the patch and the routing (694 s of
825 s in the tile, 1,033 s of 1,266 s at the top), and the rest is the
flow's final stage. Sign-off of the patched tile took 20 minutes at 4 jobs,
and of the patched top 25 minutes at 8 jobs.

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
SDC to the setup and hold arcs, which ``write_timing_model`` leaves out, and
moves every delay arc of the FF view from the late arrival, which
``write_timing_model`` takes for all of them, to the early one. The SS and TT
views keep the late arrival. Each view names in a comment at its head the
script, database and SDC that wrote it and what its arcs carry. The block is
written on the tile's derated views.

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
     - timing views with derated check arcs, late delay arcs at SS and TT
       and early ones at FF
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
count from the propagated clock. In the release run the whole hand-off took
789 s on two sessions at a time in release 1.3 (29 files and the manifest,
commit ae08c06).
The manifest counts one changed path in the work tree, ``runs/signoff.csv``,
which the record runs rewrite.

Rebuilding
==========

The repository builds from its own checkout with the installed tools:
OpenROAD-flow-scripts with its ASAP7 platform (``FLOW_HOME``) and the
``signoff`` command. ``make signoff`` rebuilds every level from a clean
checkout to GDS and runs sign-off with the project's own checks. It takes
hours. Build results go to ``build/``, which make creates.
