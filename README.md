# Avulsion-CSE

Avulsion-CSE is the charge-spreading engine of a molecular dynamics node ASIC.
Particles arrive on a 64-bit AXI4-Stream, every point of a 4 x 4 x 4 block of
grid points weighs every particle by exp(-r^2) and accumulates its charge, and
the sums leave on a second 64-bit AXI4-Stream. It is one ASAP7 hard macro
(`cse`) for 1.125 GHz, with eight copies of one hardened tile (`cse_tile`)
in two rows above a south strip that holds the top's own logic and four SRAMs.

![The routed top (r3d), M6 and M7: eight tiles above the strip, the clock trunk up the outer channels and the register tree in the strip](runs/cse_route.png)

**Status: both levels give SIGNOFF PASS; the design is not yet signed off
as a whole**, because one own check misses. A clean build from a fresh clone
with an empty `build/` (tile p6 rebuilt, top r3d, `runs/14-clean-build.rst`)
gives SIGNOFF PASS for the tile (27 checks) and for the top (29 checks, DRC
and LVS among them). Every own check passes but flat timing, which misses by
0.42 ps on one input port path (`m_axis_tready` to
`u_streamer/skid_data[0]`, +0.6 ps by sign-off), because its port reference
is the mean clock arrival over every register of both levels rather than
sign-off's. It stays listed in `signoff/pending` with its cause and fix. The
sign-off runs and own checks ran as the three parts of `make signoff` after
the flow, not as one uninterrupted run. The tile's timing view is within
20 ps of flat timing on every neighbour and feedthrough path (+14.95 ps at SS
setup, +19.07 ps at FF hold), and rst_n and scan_en reach every tile through
their own trees with edges of 10 to 17 ps (`runs/13-top-reset-tree.rst`).
One top mutant survives and is listed. `runs/README.rst` lists every run.

## Targets and measured results

All figures come from the clean build: tile run p6 (rebuilt, identical to
the first p6) and top run r3d, with `signoff run ... --record` at c76c274 for
the top and 39970ff for the tile (`runs/signoff.csv`) and the own checks of
`make signoff-checks` at c76c274. Function figures come from sign-off's bench,
goals, coverage and mutant checks of those runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 pair evaluations a cycle | 64.000, mixed sets of 38 to 1000 particles, no input stall | `+test=workload` |
| Setup at SS, 889 ps, 5% OCV, 30 ps uncertainty | met | tile +15.6 ps, top +0.6 ps by sign-off; flat across both levels +15.59 ps inside tiles, +20.15 ps in the strip, -0.42 ps on one input port path | p6, r3d |
| Hold at FF, 10 ps uncertainty | met | tile +12.1 ps, top +9.7 ps by sign-off; +9.69 ps flat | p6, r3d |
| Tile utilization | 58% | 57.8% placed, 61.3% routed | p6 |
| Channels between tiles | at most 10 um | 9.94 um between columns, 9.99 um between rows | r3d, `make neighbour-routes` |
| Clock insertion | at most 595 ps from the block pin | 426.6 ps at SS over every register and SRAM of both levels | r3d, `make flat-timing` |
| Clock skew | 80 ps in a tile, 100 ps across the block | 24.8 ps in a tile at most, 74.2 ps across the block, at SS | r3d, `make flat-timing` |
| Layers | tiles M1-M6, top M1-M7, M8-M9 power | sign-off's routing check passes at both levels | p6, r3d |
| Static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.44%; top 1.18% VDD and 1.04% VSS, fed at the bumps | p6, r3d |
| Slew limit | Liberty's 320 ps | no pin over it at either level; rst_n and scan_en at the tiles 10 to 17 ps | p6, r3d, `make model-accuracy` |
| Vt mix | SLVT at most 25% of cells | tile 0.0%, top 18.6%, routed | p6, r3d, `make vt-mix-*` |
| Latency | at most 11 cycles from SRAM read to the last tile | 7 cycles, both rows | `make latency` |
| Neighbour routes | channel width plus 5 um, no top-level cells | 700 nets, worst 10.72 um against 14.99 um, no top-level cell | r3d, `make neighbour-routes` |
| Tile model accuracy | within 20 ps of flat timing on every neighbour path | +14.95 ps at SS setup, +19.07 ps at FF hold, over 699 paths in both modes | r3d, `make model-accuracy` |
| Scan | full scan, four chains a tile and four in the strip | 36 chains, 29,565 flops (tile chains 832, strip 735 to 736), shifted at 5 ns on the whole routed netlist | p6, r3d, `make scan-shift-*` |
| Cells | about 26,000 a tile, 14,000 for the top's logic | tile 36,953 routed (ceiling 52,000); top 18,681 logic cells synthesized, 284,201 over both levels | p6, r3d |
| Coverage | 90% of lines and branches | top 99.7% / 99.6%, tile 100% / 100% | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20 (one survivor, listed), tile 100% | signoff mutants |

`POINT_DEPTH` stays at 2 although the tile is larger than its cell estimate,
because the throughput target needs 8 x 4D = 64 points (`runs/01-tile-synthesis.rst`).

## Known weaknesses

- Flat timing misses by 0.42 ps on `m_axis_tready` to `u_streamer/skid_data[0]`
  (listed). The path has +0.6 ps by sign-off and two hold buffers on the port;
  the next top run needs a setup margin on the port paths in its ECO stage.
- The tile view is within 1 ps of its 20 ps limit at FF hold
  (`bcast_east_data[19]`), because `write_timing_model` fills each delay arc
  from the late analysis, so the fast view's clock-to-output is late.
- The block's own views, from `make handoff` on the clean build, are up to
  49.4 ps optimistic at SS setup on the scan inputs of the upper tiles and
  16.9 ps at FF hold (`scan_out[28]`, 14.9 ps at `m_axis_tvalid`) against
  flat timing; the stream inputs agree within 0.01 ps.
- Sign-off's electrical check does not see edges on nets held by case
  analysis, such as scan_en; the model accuracy report states the edge at
  every tile's rst_n and scan_en pin instead.
- The reset and scan enable tree nets are marked as clock nets before global
  routing, only so that they take the clock layers (M5 to M7).
- Any change in the ECO stage is followed by a whole detailed route of the
  top (about 50 minutes).
- One top mutant survives (listed); it is equivalent at the top's ports.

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
| `make release` | `make signoff` with `--record`, then sign-off of both levels at the release bars (`make signoff-release`, into `build/signoff_release`) and `make handoff` |
| `make signoff-tile`, `make signoff-top`, `make signoff-checks` | the parts of `make signoff` after the flows, each on its own |
| `make handoff` | GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF and mode SDCs of both levels, with a manifest |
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
