# Avulsion-CSE

Avulsion-CSE is the charge-spreading engine of a molecular dynamics node ASIC.
Particles arrive on a 64-bit AXI4-Stream, every point of a 4 x 4 x 4 block of
grid points weighs every particle by exp(-r^2) and accumulates its charge, and
the sums leave on a second 64-bit AXI4-Stream. It is one ASAP7 hard macro
(`cse`) for 1.125 GHz, with eight copies of one hardened tile (`cse_tile`)
in two rows above a south strip that holds the top's own logic and four SRAMs.

![The routed top of release 1.0 (run r4), M6 and M7: eight tiles above the strip, the clock trunk along the strip with its branches up the outer channels, and the register tree in the strip](runs/cse_route.png)

![The routed tile of release 1.0 (run p6), M2 to M6, with the cells of each of its eight points in their own colour](runs/cse_tile_route.png)

**Status: release 1.0, signed off.** One `make release` of commit 9c84a04
from a fresh clone with an empty `build/` (tile p6, top r4,
`runs/15-release.rst`) gives SIGNOFF PASS at both levels in the record runs
(tile 27 checks, top 29 checks, DRC and LVS among them) and in the release
runs (tile 28 checks, top 30 checks). Every own check passes in the same
run: flat timing across both levels, the tile model's accuracy, the
neighbour routes, scan shift through all 36 chains of the whole routed
netlist, the four-state reset simulation, latency, Vt mix, floorplan and pin
order. The bad cases of scan shift, flat timing, model accuracy, neighbour
routes and pin order failed as they must in that run, and the others fail in
CI. `make handoff` built the views of both levels from the same databases.
The one row that `signoff/pending` held at 9c84a04 (a mutant that the top's
bench does not catch) left it after the run, because sign-off set the mutant
aside, and it is now under Known weaknesses. ASAP7 has no LVS deck, so
sign-off's LVS traces the metal to the cells' pins without extracting
devices, and its DRC deck runs on a drawn sample of windows (226 of 1,128 at
the top, 36 of 88 in the tile). `runs/README.rst` lists every run.

## Release 1.0

Release 1.0 is commit 9c84a04 (`runs/15-release.rst`). From a fresh clone of
it or of a later commit, with `build/` empty (or a link to an empty folder),
`make release` rebuilds it: both levels from RTL to GDS, sign-off of both levels with
`--record` (which leaves `runs/signoff.csv` unchanged when the figures
agree), the own checks, `make handoff` into `build/handoff`, and sign-off at
the release bars into `build/signoff_release`. On a 15-core machine it took
2 h 34 min; `build/signoff_times.txt` logs every part. The commits after
9c84a04 change no RTL, constraint, flow or sign-off configuration file: they
carry the record of this run (`runs/signoff.csv` with the top's new setup
figure, `runs/15-release.rst`), documents, the pending list, and the
`make power-corners` measurement with its CI bad case.

## Targets and measured results

All figures come from the release run at 9c84a04 (`runs/15-release.rst`):
sign-off's record runs (`runs/signoff.csv`), the own checks of `make
release`, and `make clock-arrival` on the same build. Function figures come
from sign-off's bench, goals, coverage and mutant checks of those runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 pair evaluations a cycle | 64.000, mixed sets of 38 to 1000 particles, no input stall | sign-off goals, `+test=workload` |
| Setup at SS, 889 ps, 5% OCV, 30 ps uncertainty | met | tile +15.6 ps, top +12.4 ps by sign-off; flat across both levels +8.47 ps (ports), +15.59 ps inside tiles, +20.15 ps in the strip | p6, r4, `make flat-timing` |
| Hold at FF, 10 ps uncertainty | met | tile +12.1 ps, top +9.7 ps by sign-off; +9.69 ps flat | p6, r4, `make flat-timing` |
| Tile utilization | 58% | 57.8% placed, 61.3% routed | p6 |
| Channels between tiles | at most 10 um | 9.94 um between columns, 9.99 um between rows | r4, `make neighbour-routes` |
| Clock insertion | at most 595 ps from the block pin | 426.6 ps at SS to the latest SRAM clock pin, 401.3 ps to the latest flop | r4, `make flat-timing`, `make clock-arrival` |
| Clock skew | 80 ps in a tile, 100 ps across the block | 24.8 ps in a tile at most; across the block 48.9 ps over the 29,565 flops, 74.2 ps with the SRAM clock pins, at SS | r4, `make flat-timing`, `make clock-arrival` |
| Layers | tiles M1-M6, top M1-M7, M8-M9 power | sign-off's routing check passes at both levels | p6, r4 |
| Static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.44%, top 1.175% on VDD and 1.04% on VSS, fed at the bumps (estimates, as the SRAMs' power is only their Liberty's plus a set figure) | p6, r4 |
| Slew limit | Liberty's 320 ps | no pin over it at either level; rst_n and scan_en at the tiles 10 to 17 ps | p6, r4, `make model-accuracy` |
| Vt mix | SLVT at most 25% of cells | tile 0.3%, top 15.6%, routed | p6, r4, `make vt-mix-*` |
| Latency | at most 11 cycles from SRAM read to the last tile | 7 cycles, both rows | `make latency` |
| Neighbour routes | channel width plus 5 um, no top-level cells | 700 nets, worst 10.72 um against 14.99 um, no top-level cell | r4, `make neighbour-routes` |
| Tile model accuracy | within 20 ps of flat timing on every neighbour path | +14.95 ps at SS setup, +19.07 ps at FF hold, over 699 paths in both modes | r4, `make model-accuracy` |
| Scan | full scan, four chains a tile and four in the strip | 36 chains, 29,565 flops (tile chains 832, strip 735 to 736), shifted at 5 ns on the whole routed netlist | p6, r4, `make scan-shift-*` |
| Cells | about 26,000 a tile, 14,000 for the top's logic | tile 36,953 placed, 33,190 without buffers and ties (sign-off's ceiling 78,000, 52,000 planned); top 26,925 placed, 18,681 without buffers and ties (ceiling 42,000, 28,000 planned) | p6, r4, sign-off size |
| Outline | tile 8,384 um2, top 106,534 um2 | 8,383.7 and 106,533.4 um2 | sign-off goals |
| Coverage | 90% of lines and branches | top 99.7% / 99.6%, tile 100% / 100% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 20 of 20 (2 set aside by sign-off), tile 100% | sign-off mutants |

`POINT_DEPTH` stays at 2 although the tile is larger than its cell estimate,
because the throughput target needs 8 x 4D = 64 points (`runs/01-tile-synthesis.rst`).

## Known weaknesses

- The tile view is within 1 ps of its 20 ps limit at FF hold
  (`bcast_east_data[19]`, +19.07 ps). We believe the cause is that
  `write_timing_model` fills each delay arc from the late analysis, which
  makes the fast view's clock-to-output late, but no arc-by-arc comparison
  has shown it. A fix is to give the fast view the early clock-to-output.
  That changes the top's input and needs the top rebuilt, and it was not
  tried.
- The block's own views, from `make handoff` on the release build, are up to
  49.4 ps optimistic at SS setup on the scan inputs of the upper tiles and
  16.9 ps at FF hold (`scan_out[28]`, 14.9 ps at `m_axis_tvalid`) against
  flat timing, while the stream inputs agree within 0.01 ps. The integration
  notes give these figures as a measurement for the integrator, not a limit.
- The top's draw of mutants still holds `'shift | chain_valid[point]'`
  stuck at 1 (`rtl/cse_tile.sv:323`, a tile's drain shift enable). Its
  change is invisible at the top's ports, and sign-off 1.6d sets it aside
  (2 set aside, 30 of 30 caught) rather than counting the bench as catching
  it. The bench's own drain tile, checked every cycle against a model of the
  shift rule, kills it at tile level and wherever the whole module carries
  it. At the top it stays uncaught, because sign-off's bench may not reach
  inside the design.
- Flat timing counts the four SRAM clock pins among its "registers" (29,569
  = 29,565 flops and 4 SRAMs), so its block skew of 74.2 ps at SS is from the
  earliest flop to the latest SRAM. Over the flops alone the skew is 48.9 ps
  (`make clock-arrival`). Both are under the 100 ps limit.
- The worst slew at the top is 313 ps at SS against Liberty's 320 ps
  (`u_collector/_1655_/A`), passed by sign-off with little room.
- Sign-off's electrical check passed r2 with scan_en edges of up to 885 ps
  at the tiles, a net that its modes hold by case analysis
  (`runs/13-top-reset-tree.rst`). The model accuracy report therefore states
  the edge at every tile's rst_n and scan_en pin.
- The reset and scan enable tree nets are marked as clock nets before global
  routing, only so that they take the clock layers (M5 to M7).
- The ECO stage swaps threshold flavours on the routed database, which needs
  no new routing. Any other change in it is followed by a whole detailed
  route of the top (about 27 minutes on the release machine).
- `make handoff-accuracy`'s flat run reports 1,676 drivers without
  parasitics. The count equals the 116 + 8 x 195 drivers with no net that
  flat timing's parasitics check leaves out as dummy loads, but the two lists
  were not compared name by name.
- Power at SS and FF (`make power-corners`) was measured by hand on the
  release build, beside the run's later parts, from a later commit that adds
  the target.

## RTL freeze

The RTL is frozen at commit ca8af26, the last change to `rtl/`, and
`doc/cse_pin_order.csv` gives the order and place of both streams' pins on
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
| `make release` | the release: both levels to GDS, sign-off of both with `--record`, the own checks, `make handoff`, then sign-off of both at the release bars into `build/signoff_release`, each part as soon as its inputs exist |
| `make signoff-tile`, `make signoff-top`, `make signoff-checks` | the parts of `make signoff` after the flows, each on its own |
| `make handoff` | GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF and mode SDCs of both levels, with a manifest |
| `make handoff-accuracy` | the block's Liberty against flat timing of both netlists at every port of `cse`, at SS setup and FF hold |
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
| `make reset-sim` | the four-state reset simulation in Icarus |
| `make latency`, `make scan-shift-tile`, `make vt-mix-tile` | the project's own latency, scan shift and Vt checks (and `-top` variants) |
| `make floorplan-tile`, `make floorplan-top` | the floorplan and scan check of a placed level |
| `make lint` | Verilator lint of both levels |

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
| `flow/` | ORFS settings and Tcl hooks of both levels |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
