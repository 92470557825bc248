# Avulsion-CSE

Avulsion-CSE is the charge-spreading engine of a molecular dynamics node ASIC.
Particles arrive on a 64-bit AXI4-Stream, every point of a 4 x 4 x 4 block of
grid points weighs every particle by exp(-r^2) and accumulates its charge, and
the sums leave on a second 64-bit AXI4-Stream. It is one ASAP7 hard macro
(`cse`) for 1.125 GHz, with eight copies of one hardened tile (`cse_tile`)
in two rows above a south strip that holds the top's own logic and four SRAMs.

![The routed top of release 1.3 (run r9), M6 and M7: eight tiles above the strip, the clock trunk along the strip with its branches up the outer channels, and the register tree in the strip](runs/cse_route.png)

![The routed tile of release 1.3 (run p12), M2 to M6, with the cells of each of its eight points in their own colour](runs/cse_tile_route.png)

**Status: release 1.3 is the signed-off release.** One `make release` of
commit ae08c06 from a fresh clone (tile p12, top r9,
`runs/28-release-1.3.rst`) gives SIGNOFF PASS at both levels in the record
runs (tile 27 checks, top 29 checks, DRC and LVS among them) and at the
release bars (tile 28, top 30), and every own check passes in the same run:
flat timing across both levels, the accuracy of both levels' timing views
against flat timing, the slew and capacitance margin, the neighbour routes,
scan shift through all 36 chains of the whole routed netlist, the four-state
reset simulation, latency, Vt mix, floorplan, pin order and the spare cells,
and each of their bad cases fails as it must. `signoff/pending` holds no row.

Release 1.3 fixes the streamer's count of complete sets, which wrapped at
D = 1 once 32 sets waited in the result banks (`runs/27-streamer-count.rst`).
The released D = 2 design is unchanged by it: both levels were built again
from RTL, and every figure of the record runs equals 1.2's. The bench now
also runs every case at D = 1 and D = 3 (`make depth-bench`), holds
`m_axis_tready` low until every result slot holds a set
(`+test=held_ready`), and times every result set against the latency bound
of the interface.

Release 1.2 added spare cells to both levels and a scripted metal-only ECO
round (`flow/eco/`), rehearsed on 1.2's databases with a change of function
that is not part of the product (`eco/rehearsal/`). Both patched levels gave
SIGNOFF PASS with `frozen` and `equiv` (`runs/26-release-1.2.rst`). The
rehearsal was built on 1.2 and runs at commit 5543625; this build leaves it
out.

ASAP7 has no LVS deck, so sign-off's LVS traces the metal to the cells' pins
without extracting devices, and its DRC deck runs on a drawn sample of
windows (226 of 1,128 at the top, 36 of 88 in the tile).
`runs/README.rst` lists every run.

## Releases

| Release | Commit | Record | What changed |
|---|---|---|---|
| 1.3 | ae08c06 | `runs/28-release-1.3.rst` | the streamer's count of complete sets sized for D = 1 (the D = 2 netlist and layout as 1.2's) |
| 1.2 | f20634a | `runs/26-release-1.2.rst` | spare cells in both levels, the tile's M5 straps every 2.7 um, spare flops on the built register tree, driver sizing for the slew margin in the top's ECO stage, the port reference at FF; the metal-only ECO round, rehearsed at 77e382b |
| 1.1 | 9ab1290 | `runs/20-release-1.1.rst` | FF views carry the early delay arcs, scan data repeaters at the tiles, 30 ps input edge in the tile's view sessions, slew margin in repair and ECO; hand-off accuracy and slew margin judged; the cited measurements run inside `make release` |
| 1.0 | 9c84a04 | `runs/15-release.rst` | first signed-off release |

Each release rebuilds from a fresh clone of its commit with `build/` empty
(or a link to an empty folder): `make release` builds both levels from RTL to
GDS, runs sign-off on both levels with `--record` (which leaves
`runs/signoff.csv` unchanged when the figures agree), the own checks, `make
handoff` into `build/handoff`, the hand-off accuracy and the measurements,
and sign-off at the release bars into `build/signoff_release`. Release 1.3
took 4 h 54 min on the 15-core machine, and `build/signoff_times.txt` logs
every part. A clone of 9c84a04, 9ab1290 or f20634a rebuilds 1.0, 1.1 or 1.2,
each with that commit's own flow and `runs/signoff.csv`. The commits after
ae08c06 change only the bench, its cases, the depth runs and the documents,
so the head of `main` builds the 1.3 design.

## Targets and measured results

All figures come from the release run at ae08c06 (`runs/28-release-1.3.rst`):
sign-off's record runs (`runs/signoff.csv`), the own checks and the
measurements of `make release`. Function figures come from sign-off's bench,
goals, coverage and mutant checks of those runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 pair evaluations a cycle | 64.000, mixed sets of 38 to 1000 particles, no input stall | sign-off goals, `+test=workload` |
| Setup at SS, 889 ps, 5% OCV, 30 ps uncertainty | met | tile +6.3 ps, top +6.4 ps by sign-off; flat across both levels +28.47 ps (ports), +19.43 ps inside tiles, +6.40 ps in the strip | p12, r9, `make flat-timing` |
| Hold at FF, 10 ps uncertainty | met | tile +10.4 ps, top +5.8 ps by sign-off; +5.81 ps flat | p12, r9, `make flat-timing` |
| Tile utilization | 58% | 58.5% placed with the spares, 57.7% without, 62.2% routed | p12, `make floorplan-tile` |
| Channels between tiles | at most 10 um | 9.94 um between columns, 9.99 um between rows | r9, `make floorplan-top` |
| Clock insertion | at most 595 ps from the block pin | 441.8 ps at SS to the latest SRAM clock pin, 415.6 ps to the latest flop | r9, `make flat-timing`, `make clock-arrival` |
| Clock skew | 80 ps in a tile, 100 ps across the block | 24.5 ps in a tile; across the block 69.9 ps over the 29,989 flops, 96.1 ps with the SRAM clock pins, at SS | r9, `make flat-timing`, `make clock-arrival` |
| Layers | tiles M1-M6, top M1-M7, M8-M9 power | sign-off's routing check passes at both levels | p12, r9 |
| Static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.33%, top 1.32% on the worse rail, fed at the bumps (the top's is an estimate, as the SRAMs' power is only their Liberty's plus a set figure) | p12, r9 |
| Slew and capacitance margin | every pin at most 90% of its slew limit at SS (288 ps), every net at most 90% of its capacitance limit | tile no pin at 75%, top 276.21 ps (86.3%) at `scan_in_18_pin/A`, no net at 75% of its capacitance limit | p12, r9, `make slew-margin` |
| Vt mix | SLVT at most 25% of cells | tile 0.5%, top 15.0%, routed | p12, r9, `make vt-mix-*` |
| Latency | at most 11 cycles from SRAM read to the last tile | 7 cycles, both rows | `make latency` |
| Neighbour routes | channel width plus 5 um, no top-level cells | 700 nets, worst 10.912 um against 14.99 um, no top-level cell | r9, `make neighbour-routes` |
| Tile model accuracy | within 20 ps of flat timing on every neighbour path | +4.83 to -13.12 ps at SS setup, -0.99 to -4.68 ps at FF hold, over 699 paths in both modes | r9, `make model-accuracy` |
| Hand-off view accuracy | view less flat slack at most +15 ps at SS setup, +5 ps at FF hold, -20 ps anywhere | block +5.82 to -10.15 ps at SS, +1.00 to -3.22 ps at FF over 208 ports; tile as the line above; both modes | r9, `make handoff-accuracy` |
| Scan | full scan, four chains a tile and four in the strip | 36 chains, 29,989 flops (tile chains 844, strip 745 to 746), shifted at 5 ns on the whole routed netlist | p12, r9, `make scan-shift-*` |
| Cells | about 26,000 a tile, 14,000 for the top's logic | tile 37,556 placed, 33,190 without buffers and ties (sign-off's ceiling 78,000, 52,000 planned); top 27,794 placed, 18,681 without buffers and ties (ceiling 42,000, 28,000 planned) | p12, r9, sign-off size |
| Outline | tile 8,384 um2, top 106,534 um2 | 8,383.7 and 106,533.4 um2 | sign-off goals |
| Coverage | 90% of lines and branches | top 99.7% / 99.6%, tile 100% / 100% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 (the survivor is the drain shift enable mutant, below) and 20 of 20 in control logic; tile every mutant of both draws | sign-off mutants |
| Spare cells | the specification's plan: 24 groups in the tile, 20 in the strip, reach 15 um and 35 um | tile 24 groups, 504 cells, 59.14 um2, farthest logic cell 13.39 um; top 20 groups, 420 cells, 49.28 um2, farthest 30.47 um | p12, r9, `make spare-cells` |
| Metal-only ECO round (release 1.2) | frozen base layers, pins, pin order, outline and clock tree; equivalent to the resynthesised RTL | SIGNOFF PASS at both levels, 0 cells added, moved or resized; tile 8 nets of the patch and 36 clock nets rerouted, round 13.8 min; top 13 nets of the patch and 8 others rerouted, round 21.1 min | e1, e2 on release 1.2's databases (6bc1024, run at 5543625) |

`POINT_DEPTH` stays at 2 although the tile is larger than its cell estimate,
because the throughput target needs 8 x 4D = 64 points (`runs/01-tile-synthesis.rst`).

## Known weaknesses

- Only D = 2 is hardened. D = 1 and D = 3 are checked by the bench on copies
  of the RTL (`make depth-bench`), not by synthesis or sign-off.
- The latency bound of the interface (1,372 cycles at D = 2) is derived in
  the specification, not proven by a tool, and the bench judges it only in
  the runs that hold `m_axis_tready` high. The longest latency found,
  685 cycles at D = 2 in `+test=latency_worst`, came from a search over one
  family of cases and about 600 random mixes, so it is not known to be the
  worst case.
- Sign-off's bench in the release run is the bench of ae08c06, with ten runs.
  `+test=held_ready`, `+test=latency_worst` and the latency check came after
  it. They pass in sign-off's bench on the RTL in CI, and a run of sign-off's
  `bench` and `gatesim` checks at a9b9541 on the release's netlists passed
  too (15 and 24 items). That run is not part of the release record.
- The top's bench does not catch `'shift | chain_valid[point]'` stuck at 1
  (`rtl/cse_tile.sv:323`, a tile's drain shift enable). Its change is
  invisible at the top's ports. Sign-off 1.6d set it aside in 1.0 and proved
  it equivalent at the top in 1.1, and in 1.3's draw it is the one survivor
  of 30. The bench's own drain tile, checked every
  cycle against a model of the shift rule, kills it at tile level.
- The block's flop skew at SS is 69.9 ps in 1.2 (1.0 48.9 ps, 1.1
  57.1 ps), and 96.1 ps with the SRAM clock pins, 3.9 ps under the limit.
  `runs/26-release-1.2.rst` traces the late end to one register tree leaf
  (`clkbuf_leaf_86_trunk_registers_clk`), placed 65 um from its parent since
  the tree is built without the spare flops. The 1.0 to 1.1 move came from
  the trunk's east leg (`runs/22-trace-skew-setup.rst`). The clock balancing
  works on placement estimates and sees neither.
- The top's clock slew at TT is 55.4 ps of sign-off's 60 ps, on the strip's
  register tree, and the spare flops' leaves are among the latest: the
  spare flop of the top's rehearsal gets its clock 63 ps after the port
  reference at FF, which is why its `m_axis_tready` path needed the
  streamer's own hold buffer.
- The tile's view sessions take one late input edge for every input (30 ps,
  70 ps at `ft_bcast_south`). The strip's paths into the lower row head's
  `bcast_south` see 41 to 64 ps, so their view stays up to +2.68 ps
  optimistic on 1.0's database. These paths are not among the judged
  neighbour paths and have about 400 ps of slack. A stronger strip driver for
  the head's broadcast would remove it.
- The block's view assumes an ideal edge at its own inputs, as flat timing of
  the hand-off accuracy does. Every input of the block has a port buffer, so
  a slow edge from the chip lengthens that one cell only, and the accuracy
  check does not measure it.
- Flat timing counts the four SRAM clock pins among its "registers" (29,569
  = 29,565 flops and 4 SRAMs), so its block skew of 82.9 ps at SS is from the
  earliest flop to the latest SRAM. Over the flops alone the skew is 57.1 ps
  (`make clock-arrival`).
- The flow's own final report of the tile shows -6.4 ps on `scan_en` paths at
  the functional period, a reading that leaves scan enable free. Sign-off's
  modes hold it by case analysis and time shift at 5 ns (+2.8 ns).
- The reset, scan enable and scan data tree nets are marked as clock nets
  before global routing, only so that they take the clock layers (M5 to M7).
- The top's ECO stage destroys the wires of the nets that it changed and
  runs the detailed router on the routed database, which keeps every routed
  net in its first passes: in 1.1 it reported 41 violations after its first
  pass over the 13 nets that it changed, of 29,682. Each pass visits the whole
  die, about 7 minutes at the top. The number of other nets that its later
  passes moved was not measured.
- In a fresh session the detailed router reads about a hundred M1 and M2
  spacing violations between clock nets and the rails at the tile's 16 clock
  gates of the unchanged routed tile (96 on 1.2's tile), which the flow's own
  route did not report. Sign-off's DRC (36 of the tile's 88 windows) and
  routing check pass. Whether they are real errors is not settled. The tile's
  metal-only round ends the router after pass 1, and even so its passes move
  the wires of those 36 clock nets (sign-off's `nets_rerouted` of the
  rehearsal, beside the 8 nets of the patch); their cells, places and sinks
  stay, and sign-off's timing of the patched tile passes.
- The tile's worst setup path at SS is `rst_n` into a clock gate's enable:
  +6.3 ps in 1.2 through a NAND2x1 with six loads behind the reset leaf
  `reset_tree_0_1`, +11.0 ps in 1.1 behind the LVT leaf `reset_tree_0_0`
  (`runs/22-trace-skew-setup.rst`, `runs/26-release-1.2.rst`).
- The spare flops stay free of `dont_touch`, since hold repair must buffer
  the scan path into them. `make spare-cells` checks that no spare flop was
  resized or swapped.
- `make handoff-accuracy`'s flat run reports 1,626 drivers without
  parasitics. The count equals the 114 + 8 x 189 drivers with no net that
  flat timing's parasitics check leaves out as dummy loads, but the two lists
  were not compared name by name.
- The derate step's bad-case fixture (`tests/cases/derate_views_ff_arrivals.txt`)
  was taken with ideal input edges. It still fails as it must, but its late
  figures no longer match a fresh session.
- `make port-reference` measures the FF reference in `func` only. Sign-off's
  output names the same FF register in `shift`.

## RTL freeze

The RTL was frozen at commit ca8af26. Its one change since is ae08c06, the
streamer's count of complete sets sized for D = 1, with the same gates at
D = 2 (`runs/27-streamer-count.rst`). `doc/cse_pin_order.csv` gives the order and place of both streams' pins on
the south edge (written by `make pin-order`, checked against a layout by
`make pin-order-check`). From here on CI also runs signoff's coverage check.
An RTL change now needs a reason from a report, a review finding or a failing
test, and its record goes in `runs/`.

## Using the repository

The project needs the `signoff` command (the sign-off checks), OpenROAD-flow-scripts
with the asap7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (this is the test command, run by `.ci/run`) |
| `make signoff` | every level from RTL to GDS, then sign-off and the project's own checks (`SIGNOFF_ARGS=--record` for the run of record) |
| `make release` | the release: both levels to GDS, sign-off of both with `--record`, the own checks, `make handoff`, the hand-off accuracy, the measurements below, then sign-off of both at the release bars into `build/signoff_release`, each part as soon as its inputs exist |
| `make signoff-tile`, `make signoff-top`, `make signoff-checks` | the parts of `make signoff` after the flows, each on its own |
| `make handoff` | GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF and mode SDCs of both levels, with a manifest |
| `make handoff-accuracy` | both levels' Liberty against flat timing of both netlists (every port of `cse`, every neighbour and feedthrough path of the eight tiles), at SS setup and FF hold in both modes, judged against the specification's bars |
| `make slew-margin` | slew and capacitance of every pin and net of both routed levels at SS, against 90% of their limits |
| `make port-reference` | the register that the port budgets count from at SS (setup) and FF (hold), as sign-off reads the block and flat |
| `make clock-arrival` | clock arrival from `clk` at SS, TT and FF: port registers by family, every flop, the SRAMs |
| `make power-corners` | the workload's power of both levels at SS, TT and FF, one sign-off power run a corner |
| `make cse-port-slack` | setup slack of every port of the routed top at SS, in both modes |
| `make cse_tile-place`, `make cse_tile-views` | the tile through placement, and its LEF and Liberty |
| `make cse-place`, `make cse-cts`, `make cse-route` | the top through placement, clock tree and routing, on the tile's views |
| `make cse-eco`, `make cse-final`, `make cse-views` | the top's ECO round on the routed database (port-path margin by Vt swap, slew and setup repair), its GDS, and its LEF and Liberty |
| `make cse_tile-final` | the tile through routing to its GDS |
| `make flat-timing`, `make model-accuracy` | flat timing across both levels, and the tile view against it |
| `make neighbour-routes`, `make pin-order-check` | tile-to-tile route lengths and channels, and the stream pin order |
| `make cases` | regenerate the bench's stimulus and expected beats from the model |
| `make depth-cases` | regenerate the cases of POINT_DEPTH 1 and 3 into `tests/cases/depth1/` and `tests/cases/depth3/` |
| `make depth-bench`, `make depth-bench-bad-case` | every bench run on copies of the RTL at POINT_DEPTH 1 and 3, and its bad case, a streamer whose count of complete sets is narrowed to 5 bits, which must fail `+test=held_ready` at D = 1 |
| `make reset-sim` | the four-state reset simulation in Icarus |
| `make latency`, `make scan-shift-tile`, `make vt-mix-tile` | the project's own latency, scan shift and Vt checks (and `-top` variants) |
| `make derate-views-bad-case` | the view generator's self-check on a view from another corner |
| `make floorplan-tile`, `make floorplan-top` | the floorplan and scan check of a placed level |
| `make lint` | Verilator lint of both levels |
| `make spare-cells`, `make spare-images` | every spare cell of both routed levels against the specification's plan (mix, ties, clock, scan, reach), and pictures of the spare groups |
| `make trace-skew-setup` | the block's earliest and latest flops with their clock paths, and the tile's worst setup paths and reset tree, on any build |

Build results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes.

Sign-off's goals are judged by the whole runs of `make signoff`, which have a
layout: the outline (`die_area_um2`) of each level and the throughput
(`bench_pairs_per_cycle`). CI's function runs leave `goals` out, since they
have no layout to measure the outline on.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the SRAMs and the clock gate |
| `model/` | the bit-exact reference model and the exp(-r^2) table generator |
| `tb/`, `tests/` | the top-level testbench and its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and Tcl hooks of both levels, and the metal-only ECO round of release 1.2 (`flow/eco/`, run at 5543625, outside this build) |
| `eco/` | the rehearsal change of release 1.2: its RTL copies and patch against 1.2's `rtl/`, the netlist cones, and each level's ECO patch (run at 5543625, outside this build) |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
