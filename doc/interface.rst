=======================
Avulsion-CSE interface
=======================

The engine ``cse`` has one clock, one reset, a 64-bit AXI4-Stream input that
carries particles and configuration words, a 64-bit AXI4-Stream output that
carries result sets, and scan. Everything here can be checked at those ports
against the reference model ``model/cse_model.py``. The arithmetic behind each
result is in ``doc/specification.rst`` (Number formats), and D is
``POINT_DEPTH`` in ``rtl/cse_pkg.sv`` (2 as built). The ports of the tile
``cse_tile`` close this document.

Ports
=====

.. list-table:: Ports of ``cse``
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - the only clock, 889 ps in ``func``, 5.0 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk``, synchronised inside
   * - ``s_axis_tdata``
     - in
     - 64
     - particle or configuration word
   * - ``s_axis_tvalid``
     - in
     - 1
     - input word valid
   * - ``s_axis_tuser``
     - in
     - 1
     - high for a configuration word
   * - ``s_axis_tlast``
     - in
     - 1
     - closes the open set after this particle
   * - ``s_axis_tready``
     - out
     - 1
     - the engine takes the word
   * - ``m_axis_tdata``
     - out
     - 64
     - one lower-row and one upper-row result
   * - ``m_axis_tvalid``
     - out
     - 1
     - output beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a result set
   * - ``m_axis_tready``
     - in
     - 1
     - the receiver takes the beat
   * - ``scan_en``
     - in
     - 1
     - scan shift, low in ``func``
   * - ``scan_in``
     - in
     - 36
     - one bit per scan chain
   * - ``scan_out``
     - out
     - 36
     - one bit per scan chain

Every stream output comes straight from a register. The ``s_axis`` inputs go
straight into the input queue's first register, and ``m_axis_tready`` drives
only the load enables of the output register and its skid register. The
streams have no TKEEP, TSTRB, TID or TDEST, so every beat carries all eight
bytes, and ``m_axis`` has no TUSER.

Input words
===========

A word with ``s_axis_tuser`` low is a particle.

.. list-table:: Particle word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Format
   * - ``[15:0]``
     - x
     - unsigned Q8.8, grid units
   * - ``[31:16]``
     - y
     - unsigned Q8.8, grid units
   * - ``[47:32]``
     - z
     - unsigned Q8.8, grid units
   * - ``[63:48]``
     - charge q
     - signed 16-bit integer

A word with ``s_axis_tuser`` high is a configuration word, and
``tdata[63:60]`` selects the register it writes. Bits that the table does not
list are ignored. The registers can only be written.

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 10 18 22 24 26

   * - Select
     - Register
     - Bits
     - Format
     - Reset value
   * - 4'h1
     - origin
     - x ``[15:0]``, y ``[31:16]``, z ``[47:32]``
     - unsigned Q8.8, grid units
     - (0, 0, 0)
   * - 4'h2
     - scale
     - ``[15:0]``
     - unsigned Q4.12
     - 16'h1000 (1.0)
   * - 4'h3
     - cutoff radius
     - ``[15:0]``
     - unsigned Q4.12
     - 16'h2000 (2.0)

Any other select changes no setting. The scale converts grid units to kernel
units, and the cutoff radius is in kernel units. The engine derives the
cutoff squared from the radius (16'h4000 after reset).

Sets
----

A set is open from its first particle, whether or not that particle survives
the reach test, until a particle with ``s_axis_tlast`` high or a
configuration word closes it. Each closed set gives exactly one result set,
however many particles it has and however many of them the reach test drops.
A set whose particles are all dropped gives a result set of zeros. A particle
is transformed with the settings written before it in the stream.

Output
======

A result set has 16D beats (32 at D = 2). Beat k carries lower-row result k
in ``tdata[31:0]`` and upper-row result k in ``tdata[63:32]``, and
``m_axis_tlast`` is high on beat 16D - 1. Result sets leave in the order in
which their sets closed on the input.

Each result is a signed 32-bit two's complement sum, wrapping, of
``rne(weight * q, 8)`` over the set's particles that match the grid point. Its
unit is charge with 8 fractional bits, so a particle of charge 1 exactly on a
point adds 256.

Result k of a row comes from tile column c = k / 4D and point p = k mod 4D of
that tile. The grid point follows from these indices.

.. code-block:: text

   xi = p[0]        yj = p[1]        zl = p / 4           point within the tile
   tx = c[0]        ty = c[1]        tz = row             tile within the block (lower row 0)
   kx = 2*tx + xi   ky = 2*ty + yj   kz = D*tz + zl       grid point, 0..3, 0..3, 0..2D-1

The result belongs to the grid position origin + (kx, ky, kz) in grid units.
Some beats of a set at D = 2 work out as follows.

.. list-table:: Beats at D = 2
   :header-rows: 1
   :widths: 10 10 10 22 24 24

   * - Beat k
     - c
     - p
     - (xi, yj, zl)
     - lower half (kx, ky, kz)
     - upper half (kx, ky, kz)
   * - 0
     - 0
     - 0
     - (0, 0, 0)
     - (0, 0, 0)
     - (0, 0, 2)
   * - 1
     - 0
     - 1
     - (1, 0, 0)
     - (1, 0, 0)
     - (1, 0, 2)
   * - 2
     - 0
     - 2
     - (0, 1, 0)
     - (0, 1, 0)
     - (0, 1, 2)
   * - 4
     - 0
     - 4
     - (0, 0, 1)
     - (0, 0, 1)
     - (0, 0, 3)
   * - 8
     - 1
     - 0
     - (0, 0, 0)
     - (2, 0, 0)
     - (2, 0, 2)
   * - 13
     - 1
     - 5
     - (1, 0, 1)
     - (3, 0, 1)
     - (3, 0, 3)
   * - 16
     - 2
     - 0
     - (0, 0, 0)
     - (0, 2, 0)
     - (0, 2, 2)
   * - 31
     - 3
     - 7
     - (1, 1, 1)
     - (3, 3, 1)
     - (3, 3, 3), with TLAST

TLAST
-----

On the input, TLAST on a particle closes the open set after that particle.
TLAST on a configuration word is ignored. A set can also end without TLAST,
when a configuration word closes it. On the output, ``m_axis_tlast`` is high
on the last beat of every result set and on no other beat. A result set cut
by reset never gets its TLAST.

Handshake
=========

A transfer takes place on a rising edge of ``clk`` at which TVALID and TREADY
are both high. On ``s_axis`` the host keeps to the AXI4-Stream rules, so
once ``s_axis_tvalid`` is high it stays high with the same word until the
transfer. ``s_axis_tready`` does not wait for ``s_axis_tvalid`` and can be
high in an idle cycle.

On ``m_axis`` the engine keeps the same rules. Once ``m_axis_tvalid`` is
high, it stays high, and ``m_axis_tdata`` and ``m_axis_tlast`` hold, until
the transfer. The only exception is reset. ``m_axis_tvalid`` never depends on
``m_axis_tready`` in the same cycle. The engine may leave idle cycles between
beats, also inside a result set, and a receiver must not rely on back-to-back
beats. ``m_axis_tready`` may be low for any number of cycles.

Throughput
==========

Every cycle every grid point evaluates one particle, which is 8 x 4D pair
evaluations a cycle, 64 at D = 2. A pass over N particles holds the broadcast
for N cycles, plus the fill of the pipeline given in ``doc/specification.rst``
(Pipeline and latency). With ``m_axis_tready`` high, the input takes one word
a cycle without a stall as long as every set has at least ``FLAG_SPACING``
in-reach particles, whatever the mix of set sizes. After ``m_axis_tready``
has been low, the input can stall until the backlog in the particle banks has
been replayed. Shorter sets stall the input while the engine spaces their
end-of-set flags. The specification (Flow control) gives the rule and an
example.

The bench measures the figure at the ports, in the run ``+test=workload``. It
offers a word every cycle and holds ``m_axis_tready`` high. The window runs
from the cycle in which the first particle is accepted to the cycle in which
the last is accepted, both included.

.. code-block:: text

   pairs_per_cycle = 8 * 4D * S / (W - C)

   S   accepted particles that survive the reach test (the model knows which)
   W   cycles in the window
   C   cycles in the window that accepted a configuration word

The bench prints ``FIGURE pairs_per_cycle <value>``, and the goal is at least
64. The figure is exactly 8 x 4D (64 at D = 2) when the engine never stalls the
input, and every stall cycle lowers it.

With ``m_axis_tready`` high since reset, the last beat of a set's result set
is taken at most 1,372 clock edges after the edge that accepts the word
closing the set (1,148 at D = 1 and 1,596 at D = 3). That word is the
particle with ``s_axis_tlast`` high, or a configuration word that arrives
while the set is open. The specification (Pipeline and latency) derives the
bound. A set offered to an idle engine takes 32D + 35 cycles (99 at D = 2),
and a set queued behind two full particle banks of short sets takes longer.

Reset at the ports
==================

The reset timing is in ``doc/specification.rst`` (Reset), with the edges e1 to
e4 counted from the first edge that samples ``rst_n`` low and f1 to f4 from
the first that samples it high. ``clk`` must run while ``rst_n`` is low, and
``rst_n`` must be low for at least two cycles to be sure of a clean sample.
``clk`` may stop, high or low, for any time while ``rst_n`` is high, and the
engine keeps its state and holds its outputs until it runs again.
After power-up the outputs are unknown until the first reset.

* ``s_axis_tready`` and ``m_axis_tvalid`` are low from e3, in every cycle in
  which the internal reset is asserted. No transfer takes place in that time,
  and no other output is meaningful while they are low.
* A word accepted at or before e3 is lost, together with every open set,
  every bank and every result in flight. A result set that was partly sent
  stops without its TLAST, and the next beat after reset is beat 0 of a new
  result set.
* The settings return to their reset values.
* ``s_axis_tready`` is high in the first cycle after the internal reset ends
  (between f3 and f4), and a word offered in that cycle is accepted at f4.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Fill and replay of one particle bank
     - They never meet. A bank being replayed takes new words only when its
       pass is certain to end before the first of them is written, so a read
       and a write never share a bank. The words wait in the input queue, and
       ``s_axis_tready`` falls once the queue is full. With ``m_axis_tready``
       high, sets of at least ``FLAG_SPACING`` in-reach particles are not
       stalled by this.
   * - Collector and streamer on one result bank in one cycle
     - The collector's write wins, and the streamer's read waits a cycle. At
       the port this can only delay a beat.
   * - Configuration word while a set is open
     - The set is closed first, in stream order, and the new setting applies
       to the particles that follow. The closed set keeps the settings of its
       own particles.
   * - Configuration word with no set open
     - Closes nothing. The setting applies to what follows.
   * - Configuration word with TLAST
     - TLAST is ignored.
   * - Configuration word with an unknown select
     - No setting changes, and an open set is still closed.
   * - A set that spans particle banks (a bank fills or closes while the set
       is open)
     - The set goes on in the other bank, and one result set still comes
       out.
   * - A short set right after another
     - End-of-set flags are spaced inside the engine by padding before the
       flagged word. At the port this shows as latency, and in a long run of
       sets shorter than ``FLAG_SPACING`` as ``s_axis_tready`` low.
   * - Result slots full (long ``m_axis_tready`` low)
     - A closed bank waits until the result banks have a slot for each of its
       set ends, the particle banks then stop emptying, and ``s_axis_tready``
       falls once the input queue is full. No word or result is lost.
   * - Reset against a transfer
     - No transfer while the internal reset is asserted. A word offered in the
       first cycle after it ends is accepted.

Tile ports
==========

``cse_tile`` is tested where it stands, by the top's bench, which sign-off
runs for the tile as well (p6, ``runs/10-tile-signoff.rst``). Its ports are
given here for the top's own connections and for the tile's constraints. The
bench also holds one tile of its own beside the engine, with its broadcast
inputs idle, and drives its ``drain_east`` port with bursts of valid and
invalid words and long pauses. A model of the drain chain checks
``drain_west`` and ``drain_south`` in every cycle, so a chain that shifts when
no valid word is held, or holds when one is, fails the bench.

.. list-table:: Ports of ``cse_tile``
   :header-rows: 1
   :widths: 36 8 12 8 36

   * - Port
     - Dir
     - Bits
     - Edge
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - south
     - clock, synchronous reset (active low), scan shift
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 4 / 4
     - south
     - the tile's four chains
   * - ``tile_id``
     - in
     - 3
     - south
     - bits 1:0 column (0 to 3, west to east), bit 2 row
   * - ``bcast_west_data/_valid/_config/_last``
     - in
     - 64/1/1/1
     - west
     - broadcast from the west neighbour
   * - ``bcast_south_data/_valid/_config/_last``
     - in
     - 64/1/1/1
     - south
     - broadcast of a row head
   * - ``bcast_east_data/_valid/_config/_last``
     - out
     - 64/1/1/1
     - east
     - the tile's broadcast register
   * - ``drain_east_data/_valid``
     - in
     - 32/1
     - east
     - drain from the east neighbour
   * - ``drain_west_data/_valid``
     - out
     - 32/1
     - west
     - the tile's drain register
   * - ``drain_south_data/_valid``
     - out
     - 32/1
     - south
     - the same drain register
   * - ``ft_bcast_south_data/_valid/_config/_last``
     - in
     - 64/1/1/1
     - south
     - broadcast feedthrough input
   * - ``ft_bcast_north_data/_valid/_config/_last``
     - out
     - 64/1/1/1
     - north
     - equal to ``ft_bcast_south_*``, combinational
   * - ``ft_drain_north_data/_valid``
     - in
     - 32/1
     - north
     - drain feedthrough input
   * - ``ft_drain_south_data/_valid``
     - out
     - 32/1
     - south
     - equal to ``ft_drain_north_*``, combinational

.. list-table:: Broadcast word
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Kind
     - valid
     - config
     - last
     - data
   * - particle
     - 1
     - 0
     - end of set
     - ``{q, uz, uy, ux}``, 16 bits each, u signed Q3.12
   * - configuration
     - 1
     - 1
     - 0
     - ``[15:0]`` scale, ``[31:16]`` cutoff squared, the rest 0
   * - flag word alone
     - 1
     - 0
     - 1
     - all zero (charge 0, so it adds nothing)
   * - idle
     - 0
     - 0
     - 0
     - 0

A tile is a row head when ``tile_id[1:0]`` is 0. A row head takes
``bcast_south_*`` and every other tile takes ``bcast_west_*``. The
broadcast register copies the chosen input every cycle, so a particle moves
one tile per cycle. Its point positions follow from ``tile_id`` as in the
output mapping above. A drain word is a 32-bit result with its valid bit.
Within a row a tile first sends its own points 0 to 4D - 1 and then passes on
its east neighbour's words, with gaps in between, so a receiver counts only
words with valid high.

The top ties every unused input low. Only ``u_tile_r0c0`` uses its
feedthroughs. The strip's broadcast driver drives its ``bcast_south_*`` and
``ft_bcast_south_*``, its ``ft_bcast_north_*`` drives
``u_tile_r1c0.bcast_south_*``, ``u_tile_r1c0.drain_south_*`` drives its
``ft_drain_north_*``, and the collector takes its ``drain_south_*`` (lower
row) and ``ft_drain_south_*`` (upper row). No top-level cell sits on any of
these nets.

The tile uses ``rst_n`` directly as a synchronous reset. At the first edge
that sees it low, the valid, config and last bits of the broadcast register,
the valid bit of the drain register, every accumulator and every shadow are
cleared, and the tile's copies of the scale and the cutoff squared return to
16'h1000 and 16'h4000. The broadcast data register has no reset, so
``bcast_east_data`` can be unknown in the first cycle after reset, while
``bcast_east_valid`` is low. The top drives ``rst_n`` of all eight tiles from
the same register as the strip's internal reset.
