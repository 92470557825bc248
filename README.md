# Avulsion-CSE

Avulsion-CSE is the charge-spreading engine of a molecular dynamics node ASIC.
Particles arrive on a 64-bit AXI4-Stream, every point of a 4 x 4 x 4 block of
grid points weighs every particle by exp(-r^2) and accumulates its charge, and
the sums leave on a second 64-bit AXI4-Stream. It is one ASAP7 hard macro
(`cse`) for 1.125 GHz, with eight copies of one hardened tile (`cse_tile`)
in two rows above a south strip that holds the top's own logic and four SRAMs.

![The routed top (r1), M6 and M7: eight tiles above the strip, the clock trunk up the outer channels](runs/cse_route.png)

**Status: the tile is signed off, the top is not.** The tile (`cse_tile`,
run p6) gives SIGNOFF PASS with its figures in `runs/signoff.csv`. The top
(`cse`, run r2) is routed to GDS on the p6 tile's views, and its whole
sign-off run gives SIGNOFF OPEN: 28 checks pass, DRC and LVS among them, and
one item is open: `scan_out[24]` misses its 400 ps functional output budget
by 11.1 ps. It is listed in `signoff/pending` with its fix (056555b), which
takes effect at the top's next synthesis
(`runs/12-top-r2.rst`). The first routed top, r1, had failed on slew and IR
drop (`runs/11-top-route-signoff.rst`); r2 meets both with a denser M8/M9
mesh, a slew margin in repair and a scripted ECO stage. Flat timing,
neighbour routes, the pin order and the other own checks pass, except flat
setup on the same scan_out path and the tile view's accuracy.
`signoff/pending` lists every open item with its cause, and
`runs/README.rst` every run.

## Targets and measured results

Tile figures come from run p6 (RTL ca8af26, flow 72172b0) and its sign-off
run. Top figures come from run r2 (flow 9a4e938 without 056555b) and its
sign-off and own-check runs, except where r1 is named. Function figures come
from sign-off's bench, goals, coverage and mutant checks on those runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 pair evaluations a cycle | 64.000, mixed sets of 38 to 1000 particles, no input stall | `+test=workload` |
| Setup at SS, 889 ps, 5% OCV, 30 ps uncertainty | met | tile +15.6 ps by sign-off; top: every path but one port met, `scan_out[24]` -11.1 ps by sign-off (-17.4 ps flat); flat across both levels +15.5 ps elsewhere | p6, r2 |
| Hold at FF, 10 ps uncertainty | met | tile +12.1 ps by sign-off; top +8.9 ps flat | p6, r2 |
| Tile utilization | 58% | 57.8% placed, 61.3% routed | p6 |
| Channels between tiles | at most 10 um | 9.936 um between columns, 9.990 um between rows | r2, `make neighbour-routes` |
| Clock insertion | at most 595 ps from the block pin | 420.9 ps at SS over every register and SRAM of both levels | r2, `make flat-timing` |
| Clock skew | 80 ps in a tile, 100 ps across the block | 24.8 ps in a tile at most, 70.9 ps across the block, at SS | r2, `make flat-timing` |
| Layers | tiles M1-M6, top M1-M7, M8-M9 power | sign-off's routing check passes at both levels | p6, r2 |
| Static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.44%; top 0.91% VDD and 1.04% VSS (r1 with the thin mesh: 2.72% and 3.30%) | p6, r2 |
| Slew limit | Liberty's 320 ps | no pin over it at either level (r1: 82 pins at SS) | p6, r2 |
| Vt mix | SLVT at most 25% of cells | tile 0.3%, top 15.2%, routed | p6, r2, `make vt-mix-*` |
| Latency | at most 11 cycles from SRAM read to the last tile | 7 cycles, both rows | `make latency` |
| Neighbour routes | channel width plus 5 um, no top-level cells | 700 nets, worst 10.72 um against 14.99 um, no top-level cell | r2, `make neighbour-routes` |
| Tile model accuracy | within 20 ps of flat timing | plain views up to 49.2 ps optimistic; derated views 35.0 ps at SS (rst_n slew), 19.1 ps at FF; not met | r1, `make model-accuracy` |
| Scan | full scan, four chains a tile and four in the strip | tile 4 x 832 and strip 735 to 736 flops, shifted at 5 ns in `make scan-shift-*` | p6, r2 |
| Cells | about 26,000 a tile, 14,000 for the top's logic | tile 36,953 routed (ceiling 52,000); top 18,681 logic cells synthesized, 284,201 over both levels | p6, r1 |
| Coverage | 90% of lines and branches | top 99.7% / 99.6%, tile 100% / 100% | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 | top 96.7% (one survivor, listed), tile 100% | signoff mutants |

`POINT_DEPTH` stays at 2 although the tile is larger than its cell estimate,
because the throughput target needs 8 x 4D = 64 points (`runs/01-tile-synthesis.rst`).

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
| `make signoff` | every level from RTL to GDS, then sign-off and the project's own checks |
| `make cse_tile-place`, `make cse_tile-views` | the tile through placement, and its LEF and Liberty |
| `make cse-place`, `make cse-cts`, `make cse-route` | the top through placement, clock tree and routing, on the tile's views |
| `make cse-eco`, `make cse-final`, `make cse-views` | the top's slew ECO on the routed database, its GDS, and its LEF and Liberty |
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
