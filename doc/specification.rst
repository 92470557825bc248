=============================
Avulsion-CSE specification
=============================

Avulsion-CSE spreads particle charges onto a regular grid with a Gaussian
kernel. Particles come in on a 64-bit AXI4-Stream, every grid point of a
4 x 4 x 2D block weighs every particle by exp(-r^2) and sums the charge, and
the sums go out on a second 64-bit AXI4-Stream. The engine is one ASAP7 hard
macro for 1.125 GHz (889 ps), estimated at about 222,000 placed cells, with
four SRAM macros. The node instantiates it four times, once per quarter of its
home grid.

The macro has two levels. ``cse_tile`` holds 4D grid points and is hardened
once, then placed eight times. ``cse`` is the top, which contains the eight tile
instances and a south strip with the top's own logic and the four SRAMs. D is
``POINT_DEPTH`` in ``rtl/cse_pkg.sv`` (1 to 3, planned 2). Every figure below
is given for D = 2 unless the formula is stated, so a block has 64 points.
Only D = 2 is hardened. The bench also runs every case on copies of the RTL
at D = 1 and D = 3, against cases that the model generates for that depth
(``make depth-bench``).

The organization follows three ideas from accelerator design. The grid points
are output-stationary, so each accumulator stays in place while the particles
flow past (*Heterogeneous Multi-Chiplets Neural Network Accelerator*,
section 2.4). Particles are buffered ping-pong, with one bank filling while the
other is read (*Design and Implementation of Accelerator for Lightweight Neural
Network*, section 2.4). Every fixed-point narrowing rounds first and clamps
second (the same paper, section 2.3).

The ports, the word formats and the outcome of every collision of requests
are specified in ``doc/interface.rst``. This document gives the function, the
arithmetic, the timing and the physical plan.

Function
========

Stream and sets
---------------

The host sends particle words and configuration words on one stream, told
apart by TUSER. A configuration word sets the block origin, the scale or the
cutoff radius. Particles are grouped into sets. A set opens with its first
particle and closes on a particle with TLAST or on any configuration word that
arrives while it is open. Every closed set gives exactly one result set, and
result sets leave in the order in which the sets closed.

Feeder and particle banks
-------------------------

The feeder (``cse_feeder``) subtracts the origin from each coordinate, scales
the offsets into kernel units and drops the particle when any scaled offset
lies outside the reach box of the block. Survivors are written in stream order
into one of two 256 x 64 particle banks (``fakeram_256x64`` behind
``cse_particle_ram``). Configuration words travel down the feeder pipeline in
their stream position, and each stage updates its own copy of the settings as
the word passes, so every particle is transformed with the settings in force
when it arrived.

The banks are used strictly alternately (A, B, A, B and so on). A bank is not
tied to one set. It holds a run of segments, each the part of one set that
landed in it, and it can take up to ``SEGMENTS_PER_BANK`` = 4 set ends. A set
end is a TLAST particle or a closing configuration word reaching the feeder's
write stage. The fill bank closes as soon as one of these happens:

* Its 256th survivor is written.
* Its fourth set end arrives.
* The replay runs dry while the bank holds a survivor or a set end. This is
  the cycle in which the running pass sends its last item, or any cycle in
  which the replay is idle with no other bank closed.

The last rule makes the banks swap every few particles in steady state, so a
particle waits a few cycles between its write and its replay rather than a
whole bank.

A set that is still open when its bank closes continues in the other bank.
Its segment in the first bank is a continuation without a flag, and only the
segment that ends the set is flagged, so every set still gives exactly one
result set. A set can also end with no survivor in the bank at hand, for
example when all its particles are dropped, or when a configuration word or
a dropped TLAST particle ends it after its earlier part went to the previous
bank. Its segment then holds no particle, and the replay sends a flag word
alone at that point of the pass.

A closing configuration word that is one stage behind the write stage when
the fill bank closes writes its set end into the closing bank a cycle early,
so the flag rides on the set's last particle. Without this, a set closed by a
change of scale or cutoff right after a dry close would cost a flag word
alone and a configuration word, one broadcast cycle more than the input gave
it, and the lag would grow until the input stalled. A set end lands in the
next bank as a flag word alone only when the closing word comes two or more
cycles after the close.

Each bank has a table with one entry per segment. An entry holds the bank
address after the segment's last survivor, its flag, its scale and cutoff
squared, and whether these settings differ from those of the segment before it
in replay order. The settings are the write stage's copy. A closing
configuration word is applied after the set end that it causes, so a segment
keeps the settings of its own particles. The entry of an open set is rewritten
with every survivor, so it is complete whenever the bank closes.

Passes and replay
-----------------

``cse_replay`` replays closed banks in the order in which they closed, one
item a cycle, through the strip's single broadcast driver register. A pass is
the replay of one bank, and it walks the bank's segments in order. A segment
whose settings differ from the previous segment's opens with one broadcast
configuration word. Its particles then follow back to back, and the last
particle of a flagged segment carries ``last``. A flagged segment without
particles sends the flag word, which has charge zero. The feeder decides
whether a segment needs a configuration word when it writes the entry. Every
segment leaves its own settings on the broadcast, so this gives the same
outcome as a comparison with the last pair broadcast (after reset 16'h1000 and
16'h4000).

A pass over N particles holds the broadcast for N cycles, plus one cycle for
each configuration word and each flag word alone, plus any padding for the
flag spacing (Flow control). The next pass starts in the cycle after the
previous pass's last item, so the broadcast has no gap between banks.

A pass is admitted once its bank is closed and the result banks have a slot
for each set end in the bank (0 to 4). The slots are reserved at admission,
because the drain chain cannot stall, and a pass waits until the slots
already reserved plus its own come to at most 2 x ``SLOTS_PER_BANK``. Each
result bank holds ``SLOTS_PER_BANK`` = floor(64 / 4D) sets (8 at D = 2), and
sets alternate between the two result banks. A slot is released one cycle
after the handshake of its set's last beat.

Tiles and points
----------------

Each tile holds a 2 x 2 x D cube of points, and the eight tiles together
cover 4 x 4 x 2D. The broadcast runs west to east along each row with one
register per tile. The upper row's head takes the broadcast through unregistered
feedthroughs in the lower west tile, so both rows see a particle in the same
cycle.

A tile forms the differences and squares per axis once, because the cube has
only 2 + 2 + D distinct coordinates, and every point adds its own three
squares. The point compares r^2 with the cutoff squared, looks up exp(-r^2) in
a 32-entry value and slope table, interpolates, multiplies by the charge and
accumulates. Every point of every tile takes a new particle every cycle, which
gives 8 x 4D pair evaluations a cycle (64 at D = 2).

A configuration word travels down the tile pipeline like a particle, with its
cutoff squared in the charge field. The difference stage updates its point
positions as the word passes, and the cutoff squared that the compare uses is
updated as the word leaves stage 4 (Pipeline and latency). Every particle
therefore meets the settings of its own segment. When a flagged word reaches
the accumulate stage, each point writes its accumulator plus that word's own
gated product into its shadow register and clears the accumulator in the same
cycle, so the next set can follow without a bubble.

Drain, collector and streamer
-----------------------------

Each tile chains its 4D shadows and one drain register. The chain runs east to
west along the row, so a row's results pass through the west tile's drain
register and leave on its south edge. For the upper row they then pass the
lower west tile's drain feedthrough. The shadows of a tile shift one place
west in every cycle in which any of its shadows or its drain register holds a
valid result, or ``drain_east_valid`` is high. In the cycle of a flag the
shadows load from the accumulators instead. The drain register loads the
westmost shadow in every cycle, valid or not, and that includes the edge on
which the shadows load. This is what lets the minimum flag spacing lose no
result (Flow control).

``cse_collector`` captures both rows' drain words every cycle. The two rows
drain in step, so the collector takes the valid bit of a pair from the lower
row alone. It packs four pairs (lower and upper result) into each 256-bit
word of the result bank (``fakeram7_64x256`` behind ``cse_result_ram``). A set
fills ``WORDS_PER_SET`` = 4D words. Once the last of them is written the slot
is complete, and ``cse_streamer`` reads it out as 64-bit beats, four per word.

Number formats
==============

The RTL must be bit-exact against the reference model ``model/cse_model.py``.
Two functions are used throughout. ``rne(x, n)`` shifts ``x`` right by ``n``
bits and rounds to nearest, ties to even, for a signed or unsigned integer.
``sat(x, lo, hi)`` clamps. Every narrowing is ``rne`` followed by ``sat``.

.. code-block:: text

   rne(x, n) = (x + (1 << (n-1)) - 1 + ((x >> n) & 1)) >> n     arithmetic shift for signed x

The feeder works per axis a in {x, y, z}. P is the particle coordinate, O the
origin, ``rc`` the cutoff radius and M the largest point index of the axis
(3 for x and y, 2D - 1 for z).

.. code-block:: text

   d_a    = P_a - O_a                                  exact
   w_a    = d_a * scale                                exact
   lo     = -(rc << 8)
   hi_a   = (M * scale + rc) << 8
   keep   = lo <= w_a <= hi_a for all three axes
   u_a    = sat(rne(w_a, 8), -32768, 32767)
   cut2   = sat(rne(rc * rc, 12), 0, 32768)

A point with indices (kx, ky, kz) works as follows.

.. code-block:: text

   g_a     = sat(k_a * scale, 0, 32767)               k_a * scale formed exactly first
   e_a     = u_a - g_a                                exact
   s_a     = |e_a| >= 16384 ? 65535 : rne(e_a * e_a, 12)
   r2      = sat(s_x + s_y + s_z, 0, 65535)
   match   = valid & !config & (r2 < cut2)
   idx     = r2[14:10]
   frac    = r2[9:0]
   weight  = value[idx] - rne(slope[idx] * frac, 10)
   product = rne(weight * q, 8)
   gated   = match ? product : 0
   acc     = acc + sext(gated)                        32-bit, wrapping

At a flagged word the shadow takes ``acc + sext(gated)`` and ``acc`` becomes
zero. The saturating square equals ``sat(rne(e*e, 12), 0, 65535)``, and the
early test on ``|e|`` only saves the multiplier's upper bits.

The table comes from ``model/exp_table.py``, which also writes
``rtl/cse_exp_table_pkg.sv``. The package gives three times each slope as
well (``exp_slope_triple``) for the radix-4 interpolation. Entry i covers r^2
in [i/4, (i+1)/4):

.. code-block:: text

   value[i] = min(65535, round_half_even(65536 * exp(-i/4)))    i = 0..31
   value32  = round(65536 * exp(-8)) = 22
   slope[i] = value[i] - value[i+1]                               value[32] = value32

.. list-table:: Formats
   :header-rows: 1
   :widths: 24 22 10 44

   * - Quantity
     - Format
     - Bits
     - Range
   * - Coordinate P, origin O
     - unsigned Q8.8, grid units
     - 16
     - 0 to 255.996
   * - Charge q
     - signed integer
     - 16
     - -32768 to 32767
   * - Scale, cutoff radius rc
     - unsigned Q4.12
     - 16
     - 0 to 15.9998
   * - Offset d
     - signed Q9.8
     - 17
     - -65535 to 65535 (LSB)
   * - Scaled offset w
     - signed Q13.20
     - 33
     - at most 65535 x 65535 in magnitude
   * - Reach bounds lo, hi
     - signed Q.20
     - 28
     - hi at most (5 x 65535 + 65535) << 8 < 2^27
   * - Kernel offset u, point position g
     - signed Q3.12
     - 16
     - g is never negative
   * - Difference e
     - signed Q4.12
     - 17
     - -65535 to 32767
   * - Squares s, r2
     - unsigned Q4.12, saturating
     - 16
     - 65535 means 16.0 or more
   * - Cutoff squared cut2
     - unsigned Q4.12
     - 16
     - at most 32768 (8.0)
   * - Table value, slope, weight
     - unsigned Q0.16
     - 16
     - weight 22 to 65535
   * - Product
     - signed, charge x 2^-8
     - 24
     - -8388480 to 8388224
   * - Accumulator, shadow, result
     - signed Q24.8 charge, wrapping
     - 32
     - two's complement

Widths and overflow
-------------------

The legal range is ``max(3, 2D - 1) * scale + rc < 8.0``. The reset settings
(scale 1.0, rc 2.0) give 5.0 at D = 2. The widths are proved below. Only the
claims about u and g need the legal range, and the others hold for every input.

* ``d = P - O`` lies in [-65535, 65535], which a signed 17-bit value holds
  exactly. (R2's case of x = 254.5 with origin 0 needs the 17th bit.)
* ``|w| <= 65535 * 65535 < 2^32``, so w fits 33 signed bits, and the reach
  test on it is exact.
* A survivor has ``-rc * 256 <= w <= (M * scale + rc) * 256``. Because ``rne``
  is monotonic and exact on multiples of 256, ``-rc <= rne(w, 8) <= M * scale +
  rc``. In the legal range both ends lie inside [-32767, 32767], so u is never
  clamped. Likewise ``k * scale <= M * scale < 8.0`` keeps g below 32768.
* For any input u lies in [-32768, 32767] and g in [0, 32767], so
  ``e = u - g`` lies in [-65535, 32767] and fits 17 signed bits.
* For ``|e| <= 16383``, ``rne(e^2, 12) <= rne(16383^2, 12) = 65528``. For
  ``|e| >= 16384``, e^2 >= 2^28, which is 16.0 or more, and s saturates to
  65535.
* ``cut2 <= 32768`` and ``match`` needs ``r2 < cut2``, so a matching r2 is at
  most 32767. A saturated square forces ``r2 = 65535``, which never matches.
  Every matching r2 has bit 15 clear, so ``idx = r2[14:10]`` covers [0, 8).
* The table is non-increasing (the smallest slope is 6), so
  ``0 <= slope[i] <= value[i]``. Because ``frac <= 1023``, ``slope * frac <
  slope * 1024``, and rounding a value below an integer never passes it, so
  ``rne(slope * frac, 10) <= slope <= value``. The weight therefore lies in
  [value[idx+1], value[idx]], never below 22, and never goes negative.
* ``|weight * q| <= 65535 * 32768 = 2147450880 < 2^31``, so the 16 x 16
  product fits 32 signed bits, and after ``rne(., 8)`` it lies in
  [-8388480, 8388224], inside 24 signed bits. No clamp is needed.
* 256 products of the largest magnitude sum to 2147450880, so a point that
  matches at most 256 particles of a set never wraps. A longer set can wrap,
  which is defined: the result is the 32-bit sum, and it does not depend on
  particle order.

A cutoff radius above 16'h2D41 (2.828) gives a cutoff squared past the table's
end, and cut2 is clamped to 8.0. This happens inside the legal range when the
scale is small, and it only cuts the kernel at r^2 = 8.

Outside the legal range
-----------------------

Every value is still defined by the rules above, and the model reproduces the
hardware exactly. A survivor's u can be clamped to 7.9998 or -8.0, a point
position g can be clamped to 7.9998, and a square can saturate. The result
sets are then well defined but are no longer a Gaussian spread of the input.
The bench case ``+test=formats`` drives these corners.

Pipeline and latency
====================

Cycles count from the particle bank read, whose address is registered at the
end of cycle 0. The latency limit is 11 cycles from the SRAM read to the
broadcast register of the last tile of either row, and the design reaches the
last tile at cycle 7. The remaining four cycles are margin for an extra
register should the broadcast miss timing on a layout.

.. list-table:: Broadcast timeline
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register
   * - 1
     - SRAM read data
   * - 2
     - read data register in ``cse_replay``
   * - 3
     - broadcast driver register, the strip's only driver
   * - 4
     - row-head broadcast register (``u_tile_r0c0`` and ``u_tile_r1c0``)
   * - 5, 6, 7
     - broadcast registers of columns 1, 2 and 3 of both rows

Inside a tile a word passes nine pipeline registers after its broadcast
register, and the accumulator is the tenth. The stages are numbered from the
broadcast register (stage 0).

.. list-table:: Tile stages
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1
     - difference and magnitude per coordinate (the point positions load as a
       configuration word enters this stage)
   * - 2
     - square, partial products of the 7-bit halves
   * - 3
     - square, sum and rounding to Q4.12
   * - 4
     - sum of each point's three squares (the cutoff squared loads as a
       configuration word leaves this stage)
   * - 5
     - compare with the cutoff squared, and table lookup of value, slope and
       three times the slope
   * - 6
     - interpolation, partial products
   * - 7
     - interpolation, rounding and subtraction to the weight, and three times
       the charge
   * - 8
     - product, partial products
   * - 9
     - product, rounding to 24 bits
   * - 10
     - accumulator, and the shadow on a flagged word

The multipliers are split explicitly in the RTL, so that each stage fits 889
ps at SS, 0.63 V, 100 C with scan flops and 5% derate. The squares are split
into 7-bit halves. The interpolation and the product are radix-4, where each
pair of multiplier bits (fraction or weight) selects 0, 1, 2 or 3 times the
multiplicand (slope or charge). Three times the slope comes from the table
package and three times the charge from a register of the tile. The product's
tie correction is folded into its lowest digit. A miss zeroes the fraction in
stage 5 and the value in stage 6, so its product comes out zero without a
further select. The accumulate, with its match enable and end-of-pass swap, is
a loop of one cycle and must stay in a single stage.

The feeder's stages are the input queue in ``cse_axis_in``, subtract, three
multiply stages (nibble partial products, byte sums, final sum), reach test
and narrowing, and the bank write. A word is written ``FEEDER_DEPTH`` = 6
cycles after it leaves the queue.

The first particle of a pass reaches the last tile's accumulator in cycle 17
(cycle 7 plus ten stages), which is the fill of a pass.

Latency at the ports
--------------------

With ``m_axis_tready`` high since reset, the beat with ``m_axis_tlast`` of a
set's result set is taken at most

.. code-block:: text

   L = 3 x (PARTICLE_DEPTH + SEGMENTS_PER_BANK x (FLAG_SPACING + 1) + FEEDER_DEPTH + 2) + 32D + 48

cycles after the word that closes the set is accepted, which is 1,148 cycles
at D = 1, 1,372 at D = 2 and 1,596 at D = 3. The cycles are counted as the
bench counts them (Backpressure, below). The bound has three parts.

A pass sends at most ``PARTICLE_DEPTH`` particles, and for each of its up to
``SEGMENTS_PER_BANK`` segments at most one configuration word and one flag
word alone. It pads at most ``FLAG_SPACING`` - 1 cycles ahead of each flag, so
it takes at most ``PARTICLE_DEPTH`` + ``SEGMENTS_PER_BANK`` x (``FLAG_SPACING``
+ 1) cycles, 412 at D = 2. Between passes the replay can wait for a bank
close, an admission and the feeder's pipeline, which we count as
``FEEDER_DEPTH`` + 2 cycles.

The set's flag leaves in the third pass at the latest, counting the pass that
is running when the closing word is accepted. Ahead of the word there can be
only that pass and one closed bank, and the word is written to the bank that
the first of them frees. That bank can still close on a full table of set
ends before the word reaches it, but then it holds only the few words that
were ahead of the word in the input queue and the feeder, and the word rides
in the pass after it. Those two short passes together take less time than one
full pass at any depth from 1 to 3.

The rest is a fixed path: the feeder, the bank close and read, the broadcast
to the last tile's accumulator, the drain of 16D + 4 registers, the collector,
the streamer and the 16D beats. A set offered to an idle engine takes 32D + 35
cycles for all of it (67, 99 and 131 cycles in the bench at D = 1, 2 and 3),
which the bound counts as 32D + 48.

The result slots never hold a pass back while ``m_axis_tready`` is high. A
set's slot is released about 32D + 25 cycles after its flag leaves the
broadcast driver, and flags leave at least ``FLAG_SPACING`` = 16D + 6 cycles
apart, so when a pass ends at most three sets still hold slots. With the four
set ends of the next pass that is seven slots, and the banks have
2 x ``SLOTS_PER_BANK`` (10 at D = 3). The streamer sends a set's 16D beats in
less than one flag spacing, so it never falls behind either.

The bound is not tight. The longest latency that the bench has found, in
``+test=latency_worst``, is 685 cycles at D = 2 (399 at D = 1, 863 at D = 3).

Flow control
============

Flag spacing
------------

Two flag words must leave the broadcast driver at least ``FLAG_SPACING`` =
16D + 6 cycles apart (38 at D = 2). The replay pads with idle broadcast
cycles before a flagged word when the previous flag word left less than that
long ago.

The spacing comes from the drain chain. Each tile has 4D shadows and a drain
register, so a row is a chain of 4(4D + 1) = 16D + 4 registers, numbered from
0 at the west tile's drain register. The flag reaches the accumulate stage of
column c exactly c cycles after column 0, so the east tile loads 3 cycles late.
The east tile's last result is loaded at position 16D + 3 and needs 16D + 3
shifts to reach position 0, the last of them from the west tile's westmost
shadow into its drain register. It therefore moves out of the shadows on the
edge 16D + 6 cycles after the west tile's load, and the west tile's next load
may come on that edge at the earliest. That edge is safe only because the
drain register loads the westmost shadow on every edge, the load edge
included. With 16D + 5, the last result of each row would be overwritten.
The bench case ``+test=short_sets`` runs consecutive short sets at exactly
this spacing.

Ready rule
----------

The input queue in ``cse_axis_in`` has two registers. A word from the port
lands in the first, and the second keeps an older word that the feeder cannot
take yet. ``s_axis_tready`` is registered and stays high while a word landing
in the cycle would still leave one register free.

The feeder pops the head of the queue only if, should the word be a surviving
particle or a set end, its bank will be writable when the word reaches the
write stage,
``FEEDER_DEPTH`` = 6 cycles after the pop. A particle ahead of it that has not
reached the reach test yet is counted as a survivor. The head goes to the fill
bank, or to the other bank when a word ahead of it may take the fill bank's
last slot or its last table entry, and that bank must then be writable. In
detail:

* A closed bank waiting for replay is not writable.
* A bank being replayed is writable only when its whole pass, with its
  configuration words, flag words alone and padding, is certain to end within
  ``READ_WINDOW`` = ``FEEDER_DEPTH`` - 1 = 5 cycles of the pop. The pass must
  be over and not only its reads, because the feeder also rewrites the
  segment table that the pass reads.
* When the fill bank may fill with no set end ahead of the head, both banks
  must be writable.
* When the fill bank may fill with a set end ahead, or when two bank closes
  are ahead, the head waits.

A close because the replay runs dry needs no check of its own, since it
happens only when the other bank is free for every word behind it. It does
start a new table, though, so a head bound for the other bank also waits
while the replay may run dry and four set ends are in flight between the head
and the reach test. The rules need ``SEGMENTS_PER_BANK`` to be at least 2.
A read and a write therefore never meet on one bank.

Throughput
----------

Every set end puts a flag on the broadcast, and flags leave at least
``FLAG_SPACING`` = 38 cycles apart. A set of 38 or more in-reach particles
fills that time with its own particles, so the replay never pads, and since
the fill bank closes as soon as the replay would run dry, the broadcast keeps
pace with the input. With ``m_axis_tready`` high, in-reach sets of 38 or more
particles therefore never stall the input, in any mix of sizes and with
configuration words between them, and the workload gives 8 x 4D = 64 pairs
a cycle (``bench_pairs_per_cycle`` of the release run in ``runs/signoff.csv``).

Shorter sets stall the input only while the replay pads for the flag spacing,
which limits a long run of them to one set per 38 cycles. A workload of
20-particle sets, for example, measured about 34.5 pairs a cycle
(``runs/02-throughput-mixed-sets.rst``). That is a little above
64 x 20 / 38 = 33.7, because the banks take the first sets ahead of the
broadcast. We expect the one other stall to be a single cycle at the start of
a run of one-particle sets, which no run record measures.

Backpressure
------------

Backpressure runs from ``m_axis_tready`` through the result slots to pass
admission, to the replay bank, to the fill bank, to the input queue and
finally to ``s_axis_tready``. The drain chain and the tile pipeline never
stall. When the collector and the streamer want the same result bank in one
cycle, the collector's write goes first and the streamer's read waits a cycle.

While ``m_axis_tready`` is low long enough, the result slots fill, no pass is
admitted, and both particle banks close full. Once it rises, the banks hold a
backlog, and the broadcast can only replay it as fast as new words arrive. The
input then waits from time to time for a bank to finish its pass, until the
backlog has been replayed, even with sets that would never stall it otherwise.

The bench case ``+test=held_ready`` holds ``m_axis_tready`` low from reset
until a set of one to three particles has completed for every result slot,
2 x ``SLOTS_PER_BANK`` sets in all (32 at D = 1), and then takes every beat.
The streamer's count of complete sets must therefore reach
2 x ``SLOTS_PER_BANK`` without wrapping.

The bench also times every result set at the ports. A set's latency is the
number of rising edges of ``clk`` from the edge that accepts the word closing
the set (a particle with ``s_axis_tlast`` high, or a configuration word while
the set is open) to the edge that takes its beat with ``m_axis_tlast`` high.
Result sets leave in closing order, so the bench queues the accept cycles of
the closing words and takes the oldest at each last beat. A reset empties the
queue, because those sets are lost with the rest of the segment (Reset at the
ports in the interface). A last beat with no closing word queued fails the
run, and so does a count of closing words at the end that differs from the
result sets taken or from the sets in the expected beats.

The latency bound of Pipeline and latency holds only while ``m_axis_tready``
has been high since reset, so the bench judges it only in the runs that hold
``m_axis_tready`` high from reset to the end (``workload``, ``config_order``,
``settings``, ``short_sets``, ``set_sizes``, ``formats``, ``reset_input`` and
``latency_worst``). There a set above the bound fails the run. In ``stalls``,
``reset_drain``, ``random`` and ``held_ready`` the figures are only printed.
Every run prints one line, with segments and sets numbered as in the comments
of the expected beats::

   LATENCY max 685 cycles (segment 0 set 18), min 99 (segment 0 set 0), mean 386.2, bound 1372, 19 sets, 0 lost at reset, judged, 0 over

The plusarg ``+latency_bound=N`` replaces the bound, for example to see the
check fail. The case ``+test=latency_worst`` gives the longest latency that we
have found with ``m_axis_tready`` high. One-particle sets put the replay
behind the input on the flag spacing. Then one bank closes nearly full with
the end of a long set and three one-particle sets, the next closes with four
one-particle sets, and the input queue holds the closing words of two more
sets, which wait for both passes.

Floorplan
=========

The outline is a rectangle about twice as wide as tall. Two rows of four tiles
sit above a south strip that holds the top's logic and the four SRAMs. The
tiles are separated by channels of at most 10 um, which carry the
tile-to-tile nets and the top's routes to the upper row.

The first cut is sized from area. A tile of 26,000 cells at about 0.13 um^2
each (full-scan flops included) needs 3,400 um^2 of cells, so at 58%
utilization it needs about 5,900 um^2, which is 92 x 64 um. The strip is about
55 um tall, enough for the upright ``fakeram7_64x256`` (33.25 x 46.8 um) with
room for its keep-out. The outline then follows.

.. list-table:: First-cut outline
   :header-rows: 1
   :widths: 30 70

   * - Dimension
     - Sum
   * - Width, about 410 um
     - 4 tiles x 92 um + 3 channels x 10 um, plus the edge margins
   * - Height, about 205 um
     - strip 55 um + channel 10 um + tile 64 um + channel 10 um + tile 64 um
   * - Aspect
     - 2.0

The first full-scan synthesis of ``cse_tile`` (``runs/01-tile-synthesis.rst``)
came out larger: 35,885 cells and 4,649 um^2 with its 3,328 scan flops. At
58% the core needs 8,015 um^2, so the tile is 106.704 x 78.57 um (core
104.544 x 76.41 um), kept about 28 um wider than tall. The outline follows.

.. list-table:: Outline from the first full-scan synthesis
   :header-rows: 1
   :widths: 30 70

   * - Dimension
     - Sum
   * - Width, 460.944 um
     - 4 tiles x 106.704 um + 3 channels of 9.936 um, plus the edge margins
   * - Height, 231.12 um
     - strip, 2 tiles x 78.57 um and 2 channels of 9.99 um, plus the margins
   * - Aspect
     - 2.0

The strip runs west to east in data-flow order. The broadcast driver and the
drain capture registers are placed under the south pins of ``u_tile_r0c0``.
Next come the two particle banks (16.72 x 42 um each) with the feeder and the
replay between them, above the ``s_axis`` pins. Then come the two result banks
with the collector and the streamer between them, above the ``m_axis`` pins.
In each pair one bank is mirrored, so both banks turn their pin edges to the
logic between them and no bus crosses a macro. The SRAMs stand upright and are
kept clear of the pin segments on the south edge.

One tile abstract serves all eight positions in orientation R0. Pins of one
signal line up across each channel. A west pin has the same y as its east
twin, and ``ft_bcast_north_*`` and ``ft_drain_north_*`` have the same x as
``bcast_south_*`` and ``drain_south_*``. Each tile-to-tile and feedthrough net
crosses its channel in at most the channel width plus 5 um of route, with no
top-level cell on it. The floorplan, macro and pin placement are Tcl scripts
that find the tiles by ``u_tile_r*`` and the banks by ``u_ram``.

.. list-table:: Tile pins per edge
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Ports
     - Pins
   * - West
     - ``bcast_west_*`` in, ``drain_west_*`` out
     - 100
   * - East
     - ``bcast_east_*`` out, ``drain_east_*`` in
     - 100
   * - North
     - ``ft_bcast_north_*`` out, ``ft_drain_north_*`` in
     - 100
   * - South
     - ``bcast_south_*``, ``drain_south_*``, ``ft_bcast_south_*``,
       ``ft_drain_south_*``, ``tile_id``, ``clk``, ``rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 214

Clocking
========

There is one clock, ``clk``, from a pin on the south edge, with one functional
domain. Each tile has its own tree from its ``clk`` pin, which first sits at
the middle of the tile's south edge. The top's tree is a trunk along the strip
with a branch up each vertical channel, balanced against the clock latency
that the tile views give.

.. list-table:: Clock budgets
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Budget
   * - Insertion from the block pin
     - at most 595 ps (about 350 ps top, 200 ps tile)
   * - Skew within a tile
     - at most 80 ps, aimed at 50 ps
   * - Skew across the block
     - at most 100 ps
   * - Mean arrival at port registers, between neighbouring tiles and between
       strip and tiles
     - at most 40 ps apart
   * - Uncertainty
     - setup 30 ps, hold 10 ps, in both modes

The tile aims at 50 ps of its own skew because a tile that used its full 80 ps
would leave the top only 20 ps to balance eight tiles and the strip.

Port delays count from the clock pin of one reference register, not from the
``clk`` pin (``at_mean_arrival`` in the constraints). The register is the one
whose arrival, taken midway between the early and the late analysis, lies
nearest the mean of all registers so taken. Maximum delays count from the late
arrival at its pin and minimum delays from the early one. Counted from the
``clk`` pin, the top's 350 ps of insertion would turn a minimum input delay of
zero into a 350 ps hold requirement at FF on every input.

Reset
=====

``rst_n`` is asynchronous to ``clk``. It is sampled by two plain flops in
``u_reset_sync`` and then passes one distribution register, whose output is
the internal reset of every strip unit and the ``rst_n`` of every tile. All
units therefore enter and leave reset on the same edge, tiles included. There
are no asynchronous-reset flops, because the scan library has none.

.. list-table:: Reset timing, edges counted from the first that samples the change
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - ``rst_n`` sampled low at e1
     - ``rst_n`` sampled high at f1
   * - 1
     - first synchroniser flop low
     - first synchroniser flop high
   * - 2
     - synchroniser output low
     - synchroniser output high
   * - 3
     - internal reset asserted, ``s_axis_tready`` and ``m_axis_tvalid`` cleared
     - internal reset released, ``s_axis_tready`` may rise
   * - 4
     - every state register cleared
     - first normal edge, a transfer offered is accepted

So the internal reset follows ``rst_n`` by two cycles after the sampling edge,
in both directions, and state is cleared three edges after it. The ready and
valid outputs are cleared from the synchroniser's output rather than from the
internal reset, which makes them low in every cycle in which the internal
reset is asserted. A single low sample of ``rst_n`` gives one cycle of
internal reset and a full clear.

Only control and state registers have a reset. Accumulators and shadows are
cleared, and pure datapath pipeline registers go without one. Everything in
flight is lost: bank contents, results in the tiles and the result banks, and
a partly sent result set, which never gets its TLAST. The settings return to
their reset values. The block has one clock domain, so this is also what a
reset of that domain alone does.

Modes and test
==============

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - Clock
     - Conditions
   * - ``func``
     - 889 ps
     - ``scan_en`` low
   * - ``shift``
     - 5.0 ns (200 MHz)
     - ``scan_en`` high, port budgets 20% of the period

Scan is full. Each tile has four balanced chains and the strip has four, 36
in all, and every chain has its own ``scan_in`` and ``scan_out`` pin at the
top. Tile t = 4 x row + column owns chains 4t to 4t + 3 and the strip owns 32
to 35. No scan net runs from tile to tile. The RTL ties the scan outputs low,
and the flow swaps the flops and stitches the chains.

Every point's accumulator and shadow registers are clocked through
``cse_clock_gate`` (``ICGx1_ASAP7_75t_R``) with ``test_enable`` on
``scan_en``. The accumulator gate is enabled by a particle or flag word at the
accumulate stage that matches or carries ``last``. The shadow gate is enabled
by the tile's shift enable or the swap. Both gates are also enabled while the
tile's ``rst_n`` is low, because the reset is synchronous and needs a clock
edge to clear the registers behind them.

Power
=====

Both levels have M1 and M2 followpin rails. The tile adds M5 and M6 straps,
and its supply pins are the M6 straps. In the strip the SRAMs block M1 to M4
and have their supply pins on M4, so the strip adds M5 straps with an M4 to M5
macro grid over every SRAM, then M6 and M7 straps. The top's M8 and M9 mesh
drops onto those and onto the tile straps. The top's feed points are
pad-shaped, and its sign-off configuration states them with their reason.

The static IR-drop limit is 3% per rail. The drops of the two levels add, so
the limit is split 0.5% to the tile and 2.5% to the top. Each SRAM is counted
at 6 mW. The top's analysis loads every tile instance with the tile's own
power, taken from the workload run's activity on the tile netlist, and fails
when a tile draws nothing.

Tile port budgets
=================

A tile is timed alone against budgets at its ports, so that one abstract times
in all eight positions. Every port has a maximum and a minimum budget, so that
hold on a one-register hop is met by cells inside the tiles, since no
top-level cell may sit on these nets. All delays count from the mean clock
arrival at the tile's port registers, at every corner and in both modes.

.. list-table:: Tile port budgets
   :header-rows: 1
   :widths: 44 20 18 18

   * - Ports
     - Kind
     - Maximum
     - Minimum
   * - ``bcast_west_*``, ``drain_east_*``, ``bcast_south_*``
     - input delay
     - 470 ps
     - -10 ps
   * - ``bcast_east_*``, ``drain_west_*``, ``drain_south_*``
     - output delay
     - 470 ps
     - -20 ps
   * - ``ft_bcast_south_*``
     - input delay
     - 220 ps
     - -10 ps
   * - ``ft_bcast_north_*``
     - output delay
     - 439 ps
     - 20 ps
   * - ``ft_drain_north_*``
     - input delay
     - 439 ps
     - -10 ps
   * - ``ft_drain_south_*``
     - output delay
     - 220 ps
     - 20 ps
   * - ``rst_n``
     - input delay
     - 450 ps
     - 0 ps
   * - ``tile_id``
     - input delay
     - 100 ps
     - 0 ps
   * - ``scan_en``
     - input delay
     - 400 ps
     - 0 ps
   * - ``scan_in``, ``scan_out``
     - input, output delay
     - 40% of the period
     - 0 ps

A neighbour path runs from a register in one tile through at most 10 um of
channel into a register of the next. Of the 859 ps left after the setup
uncertainty we set aside 25 ps for the channel and 40 ps for the difference
between neighbouring tiles' mean clock arrivals. Each tile is checked on its
own half and takes the 30 ps uncertainty again, so the two maxima must add up
to at least 859 + 25 + 40 = 924 ps. With 470 ps each, either half gets 389 ps.

For hold, an output may change no sooner than 30 ps after the tile's mean
clock arrival (the -20 ps budget plus the 10 ps hold uncertainty). An input
allows its data to change 10 ps early, so the tile's own input path must give
the register's hold time plus 20 ps. The 30 ps and 20 ps together cover the
40 ps between neighbours and the 10 ps hold uncertainty of the flat path.

The upper row's head gets its broadcast through the lower west tile. The strip
has 180 ps from its clock to the tile pins, the feedthrough 200 ps and the
channel 25 ps, and with 40 ps between strip and tiles that is 445 ps, inside
the 470 ps that ``bcast_south_*`` takes like ``bcast_west_*``. The feedthrough
is checked between the lower tile's own clock edges, with 220 ps in and 439 ps
out, which leaves it 889 - 30 - 220 - 439 = 200 ps. The upper row's drain takes
the same way down to the collector, with the budgets mirrored. The strip keeps
its broadcast at least 30 ps behind its own clock, so the south inputs take the
same -10 ps minimum as the neighbour inputs.

``rst_n`` comes from the strip's one distribution register over the longest
routes of the top. With that register near the middle of the strip's north
edge we estimate the farthest tile pins at 270 to 340 um of route, which at
about 0.6 ps per um of buffered M4 and M5 costs up to 205 ps. With 65 ps of
clock to output and first buffer and 40 ps between strip and tiles that is 310
ps, and the budget of 450 ps leaves room for detours and the strip's own reset
load. The tile meets the remaining 409 ps with a reset tree of one port buffer
and a leaf buffer for each part of the tile (sign-off of p6,
``runs/10-tile-signoff.rst``). ``tile_id`` is tied to constants at the top, so
no transition arrives on it, and its small budget only keeps its static path
through the point-position logic timed.

Cells, Vt and layers
====================

The tile is estimated at 26,000 cells and the top's own logic at 14,000, with
ceilings of 52,000 and 28,000. SLVT cells may make up at most 25% of the
placed cells at each level, and LVT is unrestricted. Tiles route signals and
supplies on M1 to M6. The top routes signals on M1 to M7, with M8 and M9 for
the supply mesh.

Spare cells
===========

Both levels carry spare cells, so that a late change of function can be made
in the metal layers alone, without new base layers in the four engines of the
node. The flow creates them after global placement, not in the RTL, in groups
on a regular grid. Every group has the same mix, all LVT cells that synthesis
may also use.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 30 14 18 38

   * - Cell
     - Per group
     - Area (um^2)
     - Use
   * - ``INVx1_ASAP7_75t_L``
     - 4
     - 0.04374
     - inversion, polarity of a flop's ``QN``
   * - ``NAND2x1_ASAP7_75t_L``
     - 3
     - 0.08748
     - and, or with inverted inputs
   * - ``NOR2x1_ASAP7_75t_L``
     - 3
     - 0.08748
     - or, and with inverted inputs
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 0.11664
     - and-or
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 0.11664
     - or-and
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 0.14580
     - two-way select
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 0.14580
     - two-way select
   * - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 0.16038
     - parity, compare
   * - ``XNOR2x2_ASAP7_75t_L``
     - 1
     - 0.16038
     - parity, compare
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - 0.07290
     - repeater on a new route
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 0.36450
     - a new register, full scan
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 0.04374
     - holds every input of the group low

A group is 21 cells and 2.4644 um^2. Each spare is named
``spare_gNN_CELL_K``, with NN the group's number counted row by row from the
south-west corner of the grid, CELL the cell without its library suffix and K
its count in the group. The group's tie cell is ``spare_gNN_TIELOx1`` and
drives the net ``spare_gNN_tie_lo``.

.. list-table:: Spare grids
   :header-rows: 1
   :widths: 12 26 14 48

   * - Level
     - Grid
     - Groups
     - Reach
   * - ``cse_tile``
     - 6 x 4 over the core
     - 24
     - every logic cell within 15 um of a group's centre
   * - ``cse``
     - 10 x 2 over the strip's logic
     - 20
     - every logic cell of the strip within 35 um of a group's centre

The top's grid spans the globally placed cells of ``u_feeder``, ``u_replay``,
``u_collector``, ``u_streamer``, ``u_config`` and ``u_axis_in`` below the
lower tile row, so it covers the logic between the banks. A grid point that
falls on an SRAM moves to the nearer side of it, 3 um clear. The SRAMs set the
top's reach. A cell in the narrow bands above and below a result bank (33.25
um wide) lies up to half the bank's width plus the 3 um keep-out and half a
group beside the nearest group, and up to half a grid row (14 um) above or
below it, which is about 27 um before legalization moves the groups. The plan
allows 35 um. The reach counts every placed standard cell of the grid's area
(top: below the lower tile row and within the grid's span), from the centre of
the cell to the centre of the nearest group's cells. Taps, fill, tie cells and
the spares themselves are left out, since a change never needs a gate beside a
constant.

The plan costs 24 x 2.4644 = 59.15 um^2 in each tile, 1.3% of its cells and
0.74 points of its 7,988 um^2 core, and 20 x 2.4644 = 49.29 um^2 at the top,
1.6% of the top's cells. The outlines stay those of the floorplan above. The
tile's utilization is reported with and without its spares, and the 58% target
is read without them.

- Gates have every input on their group's tie-low net and their output open.
  Gates, tie cells and tie nets are ``dont_touch``, so repair and resizing
  leave them alone.
- Spare flops are scan flops. ``CLK`` is on the clock net before the tree is
  built in the tile, so each is a sink of the tree and using one changes no
  clock net. In the strip, the flow takes them off the clock before the
  register tree is built and puts each on the tree leaf whose driver is
  nearest it once the tree stands, since the tree builder clustered the lone
  spare flops with far sinks into a leaf 166 um wide; they too are sinks of
  the built tree, and using one changes no clock net.
  ``D`` is on the tie-low net, and the scan stitcher puts each on a chain like
  any other flop (``SI``, ``SE``, ``QN``). An ECO that takes a spare flop moves
  its ``D`` onto the new function and adds loads to its ``QN``, so the flop keeps
  its place in its chain and the level keeps full scan. Spare flops are never
  ``dont_touch``, because the tree builder cannot connect a ``dont_touch`` flop
  and hold repair cannot buffer the scan path into its ``SI`` pin. Repair only
  buffers that path, and ``make spare-cells`` checks that no spare flop was
  resized or swapped.
- ``make spare-cells`` lists every spare by level, cell, group and place, and
  checks the mix, the count, the ties, the clock and scan connections and the
  reach on each level's routed database.

Metal-only changes
==================

A metal-only ECO round changes the connections of spare cells and existing
cells and nothing else: no cell is added, removed, moved or resized, and fill
stays. It starts from a level's signed-off routed database and a patch that
names the spare cells to use and the connections to make and break. The round
destroys the wires of every net that the patch touches, routes those nets
again by incremental global and detailed routing, extracts, and writes the
database, GDS and views. A routed signal net that a violation pairs with a
patch net is routed again with it; rails and clock nets are not. The round
records every net that it routed again. Spares that the patch does not name
stay as they are.
A patched tile holds in all eight instances, since they share one abstract.

A patch is derived from the changed RTL: synthesise it, read the changed
registers' fan-in cones in the new netlist, and map each cone onto spare cells
near its loads. The patch file is committed with the cones that it was read
from. Sign-off then judges the round with ``frozen`` (base layers, pins, pin
order, outline and clock tree kept against the start) and ``equiv`` against the
resynthesised changed RTL.

Rehearsal change
----------------

The round is rehearsed on one change of function, which is not part of the
product's function. The released build keeps the frozen RTL. The rehearsal's
RTL is a copy of the two changed files beside the frozen ones, and the model
has an option for it.

- Tile: the drain register of a row head (``tile_id[1:0]`` = 0) takes bit 0
  of each word as bit 0 XOR (bit 1 AND row head). Every result passes exactly
  one row head's drain register (upper row results through ``u_tile_r1c0``
  and the feedthrough of ``u_tile_r0c0``), so every result word leaves with
  bit 0 replaced by bit 0 XOR bit 1.
- Strip: a toggle register in ``cse_streamer``, cleared by the internal reset
  and inverted at every beat accepted on ``m_axis`` (``TVALID`` and ``TREADY``
  high), is XORed onto bit 0 of ``m_axis_tdata``. The n-th beat after reset,
  counted from 0, leaves with bit 0 inverted when n is odd. The toggle
  changes only when a beat is taken, so a beat held by backpressure keeps its
  data.

The tile's part uses spare gates only. The strip's part uses a spare flop for
the toggle and spare gates for its next state and the output XOR.

Targets
=======

The table gives the targets and the check that measures each. The measured
figures are in the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Value
     - Measured by
   * - Clock, ``func``
     - 889 ps at SS, 0.63 V, 100 C, 5% OCV, hold also at FF
     - sign-off timing, both levels
   * - Clock, ``shift``
     - 5.0 ns, port budgets 20%
     - sign-off timing, both levels
   * - Uncertainty
     - setup 30 ps, hold 10 ps
     - sign-off timing
   * - ``s_axis`` budgets
     - input 400 ps, ``s_axis_tready`` output 400 ps
     - sign-off timing, top
   * - ``m_axis`` budgets
     - output 355 ps, ``m_axis_tready`` input 355 ps
     - sign-off timing, top
   * - Tile port budgets
     - as in the table above
     - sign-off timing, tile
   * - Flat timing across the hierarchy
     - setup at SS and hold at FF met
     - own script
   * - Tile model accuracy
     - within 20 ps of flat slack on every neighbour path
     - own script
   * - Slew and capacitance margin
     - every data and clock pin at most 90% of its Liberty slew limit at SS
       (288 ps of 320 ps), every net at most 90% of its capacitance limit,
       on the routed and extracted database of each level
     - own script
   * - Hand-off view accuracy
     - view slack less flat slack at most +15 ps at SS setup and +5 ps at FF
       hold, and at least -20 ps, in both modes
     - own script
   * - Throughput
     - ``pairs_per_cycle`` at least 64
     - bench ``+test=workload``, sign-off goal
   * - Latency
     - at most 11 cycles, design at 7
     - own script
   * - Tile utilization
     - 58%
     - own script
   * - Channels
     - at most 10 um
     - own script
   * - Neighbour and feedthrough nets
     - channel width plus 5 um of route, no top-level cell
     - own script
   * - Clock insertion
     - at most 595 ps from the block pin
     - own script
   * - Clock skew
     - 80 ps in a tile, 100 ps across the block
     - own script
   * - Static IR drop
     - 0.5% tile, 2.5% top, 6 mW per SRAM
     - sign-off ir, both levels
   * - Vt mix
     - SLVT at most 25% of cells
     - own script
   * - Layers
     - tiles M1 to M6, top M1 to M7, M8 and M9 for power
     - sign-off routing and own script
   * - Scan
     - full scan, 36 chains, each with its own pins
     - own scan shift simulation
   * - Clock gating
     - every point's accumulator and shadow
     - own script on the netlist
   * - Cells
     - 52,000 per tile, 28,000 top logic (ceilings)
     - sign-off
   * - Spare cells
     - groups, mix and reach as in the section on spare cells
     - own script on the routed database

The slew margin leaves room for what a level's own extraction does not see.
A tile's input pin in the top's database carries no slew limit of its own,
so the check gives every pin the 320 ps limit of the cells, and the slew at a
tile's input reaches its first cells through the tile's own wire.

The hand-off views are compared with flat timing of both netlists, the
block's view at every port of ``cse`` (stream, reset and scan ports) and the
tile's view on every neighbour and feedthrough path of the eight positions.
A chip that times the macro from its views trusts them where they are
optimistic, so each optimistic bar is half the uncertainty of its check and
the chip keeps at least the other half. A pessimistic view only costs margin,
and it is held to the tile model's bar.
