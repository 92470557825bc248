===========================
Avulsion-CSE design review
===========================

The plan was read against the requirements, and concrete cases were worked
through it step by step. Nothing was run for the review. Findings reported
twice were merged. Every fix below is part of ``doc/specification.rst``.
Bench runs are named by their plusargs.

The status of each row names the run it rests on. The release run is one
``make release`` of commit 9ab1290 from a fresh clone, tile p7 and top r5
(``runs/20-release-1.1.rst``), in which both levels give SIGNOFF PASS in the
record runs and at the release bars, all ten bench runs pass in sign-off's
bench check, and the workload gives ``bench_pairs_per_cycle`` = 64
(``runs/signoff.csv``). In it, sign-off's coverage check gives 99.7% of the
lines and 99.6% of the branches of the top and all of the tile's. The top's
mutant draw catches 30 of 30 over all modules and 20 of 20 in control logic.
Sign-off set one mutant aside (``u_particle_ram_b.enable`` stuck at 1) and
proved the drain shift enable mutant, which the top's bench does not reach,
equivalent. The tile's draw catches all of its mutants. The four-state reset
simulation (``make reset-sim``) passes in the own checks of the release run.

Row T1 comes from a throughput measurement on the RTL
(``runs/02-throughput-mixed-sets.rst``), not from the review. Its fix changed
the architecture, so the requirements, the specification and the interface
were read again in the same way, with cases worked through them cycle by
cycle and nothing run. Rows S1 and S2 are the findings of that reading.

Rows H1 to H3 come from measurements on the routed databases and hand-off
views of release 1.0 (``runs/16-view-arcs.rst``, ``runs/17-tile-input-edges.rst``
and ``runs/18-slew-margin.rst``), not from the review. Their fixes are in the
views, the top's layout and the repair margins, and the architecture did not
change. Release 1.1 carries them.

Row J1 comes from a bench run on a copy of the RTL at D = 1
(``runs/27-streamer-count.rst``), not from the review. Release 1.3 carries its
fix.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 16 12

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A scale word right after a TLAST particle reaches the scale register
       before the set closes, so the closed set carries the next set's scale
       and every point sits in the wrong place. Words of the next set can also
       be taken while no bank is free.
     - high
     - Configuration words travel the feeder pipeline and each bank segment
       takes the write stage's copy. A configuration word closes an open set
       first, and the feeder's acceptance counts the words in flight.
     - ``+test=config_order``
     - passes in the release run
   * - R2
     - With scale 1.0, cutoff 2.0, u = (0, 0, 0) and point (3, 3, 1), r^2 = 19
       wraps to 3.0 and passes the cutoff squared of 4.0. The offset, the
       point position and the cutoff squared overflow their first widths too.
     - high
     - 17-bit offsets, the reach test on the full product, saturating squares
       and sum, cutoff squared clamped to 8.0, a stated legal range.
     - ``+test=formats``
     - passes in the release run
   * - R3
     - A tile that loads a new cutoff at its broadcast register rejects the
       previous pass's last particles. A swap without the flagged particle's
       product returns zeros for a one-particle pass.
     - high
     - The configuration word travels the tile pipeline. The shadow takes the
       accumulator plus the flagged particle's product.
     - ``+test=settings``
     - passes in the release run
   * - R4
     - A one-particle pass right after a 256-particle pass swaps into the
       first pass's drain and loses most of its results. Waiting for the whole
       drain instead costs about 57 idle cycles a pass, which a figure counted
       inside passes hides.
     - high
     - Admission once the bank is closed and a result slot is reserved for
       each of its set ends, flags spaced by padding, throughput measured at
       the ports.
     - ``+test=short_sets``, ``+test=workload``
     - passes in the release run
   * - R5
     - ``rst_n`` falls while ``s_axis_tvalid`` is high, and the registered
       ready accepts a word on the edge that clears the input buffer. A strip
       reset one cycle ahead of the tiles captures a stale drain word.
     - high
     - Ready and valid are low in every cycle of internal reset, and every
       unit gets its reset through the same number of registers.
     - ``+test=reset_input``, ``+test=reset_drain``
     - passes in the release run
   * - R6
     - A tile of 82 x 54 um at 58% leaves 0.099 um^2 a cell. 2,600 scan flops
       at 0.3645 um^2 leave 0.069 um^2 for each other cell, less than any gate.
     - high
     - First cut sized from area (92 x 64 um, outline 410 x 205 um), fixed
       after the first full-scan synthesis.
     - first full-scan synthesis of ``cse_tile``
     - done in ``runs/01-tile-synthesis.rst``: 4,649 um^2 of cells, tile
       106.704 x 78.57 um at 58%
   * - R7
     - A set of 257 particles whose last one is dropped gives two result
       sets, the second all zeros, while 256 survivors give one.
     - medium
     - A set still open when its bank closes goes on in the other bank, and
       only the segment that ends it carries a flag, so each set gives one
       result set.
     - ``+test=set_sizes``
     - passes in the release run
   * - R8
     - With only M1 and M2 rails and the M8/M9 mesh in the strip, the SRAMs'
       M4 supply pins are reached only by tall via stacks from M9. Two banks
       put 12 mW into 40 x 42 um, about 1% of drop on top of the top's mesh.
     - medium
     - M5 straps with an M4 to M5 macro grid over every SRAM, M6 and M7
       straps in the strip, pad-shaped feed points, 0.5% and 2.5% split.
     - sign-off grid and ir checks, both levels
     - grid and ir pass in the release run, with every tile loaded with its
       own run's power and the supplies fed at the bumps: the tile's drop is
       0.48% on VDD and 0.46% on VSS (p7) and the top's 0.91% on VDD and
       1.04% on VSS, estimates because of the SRAMs' power (r5,
       ``runs/20-release-1.1.rst``). r1 had 2.72% and 3.30% with 1.6 um M8 and
       M9 straps (``runs/11-top-route-signoff.rst``), before the 2 um straps
       every 7.2 um of r2 (``runs/12-top-r2.rst``)
   * - R9
     - With the order collector, bank, bank, streamer about 526 nets cross one
       result bank, which only M6 can carry.
     - medium
     - Collector and streamer between the result banks, one bank mirrored,
       and the same for the particle banks.
     - global and detailed route of the top, sign-off's routing check
     - the top's global route ends without overflow and its detailed route
       with no violation, and sign-off's routing, DRC and LVS checks pass
       (r5, ``runs/20-release-1.1.rst``, where the DRC deck ran on 226 of 1,128
       windows and LVS traced metal to the cells' pins, since ASAP7 has no
       LVS deck)
   * - Case 1
     - With flags 16D + 5 apart, the west tile's next load overwrites the east
       tile's last result one cycle before it leaves the shadows, so each row
       loses result 16D - 1.
     - high
     - Flag spacing 16D + 6.
     - ``+test=short_sets`` at the minimum spacing
     - passes in the release run
   * - Case 2
     - A tile timed against maximum budgets alone fails hold on a
       one-register hop at FF when its neighbour's clock is later, and the top
       may not add cells on those nets.
     - high
     - Maximum and minimum budgets on every neighbour port, so hold cells sit
       inside the tiles.
     - the tile's hold at FF on its port budgets, the top's flat timing
     - the tile meets hold at FF in sign-off (+11.0 ps, p7), and flat timing
       of the release run across both levels gives +8.10 ps of hold at FF,
       +81.53 ps on the tile-to-tile paths (r5, ``runs/20-release-1.1.rst``)
   * - Case 3
     - The top's IR analysis sees the tiles without their power, so the drop
       over the tile area reads as almost nothing.
     - medium
     - Every tile instance carries the tile's workload power, and the
       analysis fails if a tile draws nothing.
     - the top's ir check with tile power
     - sign-off's top ir check loads every tile instance with the 16.80 mW of
       the tile's own run (p7) and passes in the release run at 0.91% on VDD
       and 1.04% on VSS, estimates because of the SRAMs' power (r5,
       ``runs/20-release-1.1.rst``)
   * - Case 4
     - Port delays counted from the ``clk`` pin turn the top's 350 ps of
       insertion into a 350 ps hold requirement at FF on every input.
     - medium
     - Port delays count from the clock pin of one reference register, from
       its late arrival for setup and its early arrival for hold
       (``runs/19-port-reference.rst``).
     - sign-off port budgets, both levels
     - sign-off's whole timing run of the release run passes every port
       budget at both levels (top output paths +16.6 ps at worst, on
       ``scan_out[26]``), and flat timing, which takes the port reference over
       every flop and SRAM clock pin of both levels, gives +12.14 ps on the
       port paths. The tree reaches the registers at 399.4 ps and the SRAMs
       at 425.2 ps at most (r5, ``runs/20-release-1.1.rst``). r3d had missed
       flat timing by 0.42 ps on ``m_axis_tready`` before the ECO round kept a
       setup margin on port paths
   * - Case 5
     - A bank under replay that takes no word until its replay ends stalls a
       long in-reach stream at every bank switch, and the workload falls below
       64 pairs a cycle. Taking words too early lets a write meet a read.
     - high
     - A word leaves the input queue only if its slot will be writable when
       it reaches the write stage, and the next pass starts in the cycle after
       the previous pass's last item.
     - ``+test=workload``, ``+test=stalls +seed=1``
     - passes in the release run
   * - Case 6
     - Ready and valid cleared by the internal reset stay high in its first
       cycle, so a word is accepted on the edge that clears the input.
     - high
     - Both are cleared from the synchroniser's output, one edge earlier.
     - ``+test=reset_input``
     - passes in the release run
   * - T1
     - Sets of 300 in-reach particles measured 39.1 pairs a cycle. A bank
       closed at every set end, so the next set needed the bank that was
       still being replayed, and the input waited.
     - high
     - A bank holds segments of up to four sets and closes when it is full,
       at its fourth set end or when the replay runs dry.
     - ``+test=workload`` (mixed set sizes)
     - passes in the release run, and scratch workloads of sets of 38 to
       1000 particles gave 64.000 (``runs/02-throughput-mixed-sets.rst``)
   * - S1
     - Sets of 38 or more, each closed by a configuration word that changes
       the scale. When the bank closed because the replay ran dry between the
       set's last particle and that word, the set end landed in the next bank
       as a flag word alone, so the set took one broadcast cycle more than
       the input gave it. The lag grew until a bank filled while the other was
       still replayed, and the input stalled.
     - high
     - A closing configuration word one stage behind the write stage puts its
       set end into the closing bank, so the flag rides on the set's last
       particle.
     - ``+test=workload`` (two sets closed by configuration words)
     - passes in the release run. An aimed stream of sets of 38 to 77 is
       longer than the bench's case memories, so it is not a bench run, and
       its scratch runs left no record
   * - S2
     - All 16 result slots held with ``m_axis_tready`` low, a set of 256
       in-reach particles without TLAST, then a scale word. Read literally,
       the ready rule gated only surviving particles, so the closing word
       could write its set end into a bank that was closed and waiting.
     - medium
     - None needed in the RTL: the feeder's acceptance already holds any word
       while a word ahead may fill the bank and the other bank is not free.
       The specification now says that set ends are gated like survivors.
     - ``+test=stalls`` (``m_axis_tready`` held low for the first 3,000
       cycles, so admission waits)
     - passes in the release run. The exact case ran only in a scratch run,
       which left no record
   * - H1
     - At FF hold the 1.0 views were optimistic at their outputs, the tile
       view by up to 19.07 ps (``bcast_east_data[19]``, against the 20 ps
       bar) and the block view by up to 16.94 ps (``scan_out[28]``) and
       14.90 ps (``m_axis_tvalid``). ``write_timing_model`` fills every delay
       arc from the late arrival, and the chip reads the same table for hold.
     - high
     - The derate step measures the early and late arrival of every output in
       the view session and moves each delay table of the FF view onto the
       early arrival. It stops unless the table reads the late arrival within
       0.01 ps. The SS and TT views keep the late arrival.
     - ``make handoff-accuracy``, ``make model-accuracy``, ``make
       derate-views-bad-case``, ``runs/16-view-arcs.rst``
     - passes in the release run: at FF hold the block view is +0.99 to
       -3.06 ps from flat timing over 208 ports and the tile view -1.06 to
       -4.52 ps over 699 paths (r5, p7, ``runs/20-release-1.1.rst``)
   * - H2
     - Both levels' views assume an ideal edge at every input. On 1.0 the
       long routes to the upper tiles' ``scan_in`` pins gave edges of up to
       372 ps, over Liberty's 320 ps limit and seen only flat, and the block
       view was up to 49.42 ps optimistic at SS setup (``scan_in[19]``). The
       strip drives ``ft_bcast_south`` with a 64 ps edge, and the tile view
       was +14.95 ps optimistic on the broadcast feedthrough.
     - high
     - Each tile chain gets a ``BUFx6f`` at its port, a ``BUFx6f`` repeater
       in the strip for the upper row and a ``BUFx4f`` below the tile pin.
       The tile view is written with a late edge of 30 ps at every input and
       70 ps at ``ft_bcast_south``, with ideal early edges.
     - ``make handoff-accuracy``, ``make model-accuracy``,
       ``runs/17-tile-input-edges.rst``
     - passes in the release run: at SS setup the block view is +5.64 to
       -9.91 ps from flat timing and the tile view +3.83 to -12.96 ps, and
       the edges at the tiles' ``scan_in`` pins are 9.1 to 18.4 ps (r5, p7,
       ``runs/20-release-1.1.rst``)
   * - H3
     - 1.0 passed sign-off's electrical check with the top's worst data slew
       at 313.05 ps, 97.8% of the 320 ps limit (``u_collector/_1655_/A``),
       after an ECO that repaired slew without margin, and the tile at
       302.7 ps on a scan enable leaf net. What a level's own extraction does
       not see can take such a pin over the limit.
     - medium
     - Every pin at most 90% of its slew limit at SS (288 ps) and every net
       at most 90% of its capacitance limit. The top's ECO repairs with 15%
       slew and 10% capacitance margin, and the tile's placement repair keeps
       20% slew margin.
     - ``make slew-margin`` and its bad case, ``runs/18-slew-margin.rst``
     - passes in the release run: worst slew 248.0 ps (77.5%) in the tile and
       260.4 ps (81.4%) at the top, and no net at 75% of its capacitance
       limit (p7, r5, ``runs/20-release-1.1.rst``)
   * - I1
     - A spare flop that is ``dont_touch`` stops the tile's clock tree stage:
       hold repair cannot buffer the scan path into its ``SI`` pin
       (``RSZ-3009`` on ``result[10]``), and the tree builder cannot connect its
       clock pin.
     - high
     - Spare flops are never ``dont_touch``. Spare gates, ties and tie nets
       are.
     - ``make spare-cells`` (a resized or swapped spare fails),
       ``runs/23-spares-eco-round.rst``
     - passes in release 1.2 (p11, r8): 48 spare flops in the tile and 40 at
       the top on the clock and the chains, none resized
   * - I2
     - ``global_connect`` leaves ``dont_touch`` cells alone, so the 456 spare
       gates and ties of the tile had no supply net (sign-off's grid check,
       912 pins).
     - high
     - The spares get their supply pins before they become ``dont_touch``,
       and the step fails on any open supply pin.
     - sign-off grid, ``runs/23-spares-eco-round.rst``
     - passes in the release attempt at 560cb31 (tile grid)
   * - I3
     - The tile's VDD drop reached 0.528%, over its 0.5%, at two abutting
       clock buffers midway between M5 straps (x 65.6 um) once the spare flops
       had joined the tree. 1.1 had 0.475% at a similar pair.
     - high
     - M5 straps every 2.7 um instead of 5.4 um.
     - sign-off ir
     - passes in release 1.2 (p11): 0.33% on VDD
       (``runs/26-release-1.2.rst``)
   * - I4
     - An ECO round that makes its nets before the global router's
       incremental state starts leaves them without guides, and the detailed
       router leaves them open (three nets of the tile's rehearsal, found by
       sign-off's LVS).
     - high
     - The incremental state starts before the patch, and the round fails on
       a touched net without a wire.
     - the round's own check, sign-off LVS of the rehearsal
     - passes in the rehearsal's sign-off of the tile on release 1.2 (LVS,
       routing); no touched net left open at either level
   * - I5
     - In a fresh session the detailed router reads about a hundred M1 and
       M2 spacing violations between clock nets and the rails at the tile's
       16 clock gates of an unchanged routed tile (96 on release 1.2), and it
       moves the wires of those clock nets even in passes 0 and 1 (sign-off's
       ``nets_rerouted`` 36 in the tile's rehearsal). The flow's own route of
       the tile ended with none.
     - medium
     - The ECO round ends after pass 1 (pass 2 stopped the tile's round on
       the release database with DRT-1231, a pin without an access point)
       and fails only on violations of the patch's nets and cells. Whether
       the readings are real errors is open.
     - ``runs/23-spares-eco-round.rst``, ``runs/26-release-1.2.rst``
     - open: sign-off's DRC (36 of 88 windows) and routing check pass and
       name none of them, and the patched tile's clock tree and timing pass
   * - I6
     - The spare groups that fall on a result bank move beside it, so the
       cells in the narrow bands above and below the bank lie up to 30 um
       from a group (30.26 um at the top after its tree).
     - low
     - The top's reach is derived from the bank width and stated as 35 um.
     - ``make spare-cells``
     - passes in release 1.2 (r8): 30.47 um of 35
   * - I7
     - ``repair_design`` in the top's ECO stage judges nets by its estimate,
       and left one routed scan data net at 314.74 ps (98.4% of 320 ps) behind
       a BUFx3 channel repeater with 173 um of wire, in the first release run
       of 1.2 at f30f3da.
     - high
     - The stage sizes up the driver of any pin that repair leaves over 90% of
       its slew limit, on the extracted wire, until the pin is at 80%.
     - ``make slew-margin``, ``FLW-0994`` in the ECO stage's log
     - passes in release 1.2 (r8): BUFx10, 256.0 ps by the stage's reading,
       worst pin of the routed top 86.3%
   * - I8
     - The metal-only round's pass 2 stops on the release tile with
       ``DRT-1231`` (a flop's scan enable pin without an access point in the
       round's session), and at the top two M2 pin-access shorts between a
       patch net and a routed net come back after pass 1 on every route, also
       with the routed net routed again.
     - high
     - The router's last pass is a level setting: pass 1 in the tile, pass 6
       at the top. The routed net of a violation goes back with the patch's
       net.
     - the round's own check (``FLW-0961``), sign-off routing and LVS of the
       rehearsal
     - passes on release 1.2: no violation on either patch, in one route
   * - I9
     - A spare flop joins the register tree on the nearest leaf after the
       tree is built, so its clock can come late: the top's toggle flop gets
       it 63 ps after the port reference at FF, and an input path into it
       that skips the streamer's own hold buffer missed hold by 4.7 ps.
     - medium
     - The patch takes ``m_axis_tready`` behind the streamer's hold buffer.
       A patch into a spare flop has to take its inputs where the level's
       own registers take them.
     - sign-off slack of the rehearsal
     - passes: the rehearsal's sign-off of the top at 6bc1024, hold +5.83 ps
       at FF (``runs/26-release-1.2.rst``)
   * - I10
     - Release 1.2's block skew is 96.1 ps with the SRAM clock pins (limit
       100) and 69.9 ps over the flops, against 82.9 and 57.1 ps in 1.1, with
       one register tree leaf placed 65 um from its parent.
     - medium
     - None in 1.2. Building the register tree with the spare flops among its
       sinks but bounded in span, or measuring the balance on the routed
       tree, would address it.
     - ``make flat-timing``, ``make trace-skew-setup``
     - passes, with 3.9 ps of margin (``runs/26-release-1.2.rst``)
   * - J1
     - At D = 1 the two result banks hold 32 sets, and with ``m_axis_tready``
       low the streamer's 5-bit count of complete sets wraps to 0 at the 32nd.
       Beats 0 to 7 of set 0 leave, then the output stops for good.
     - high
     - The count is sized from the package for 2 x ``SLOTS_PER_BANK``
       complete sets, and the other counters whose widths were chosen at
       D = 2 are sized from the package too.
     - ``+test=held_ready`` at D = 1, 2 and 3 (``make depth-bench``, sign-off
       bench at D = 2), ``make depth-bench-bad-case``
     - passes at D = 1, 2 and 3 on ae08c06, fails at D = 1 with the 5-bit
       count
