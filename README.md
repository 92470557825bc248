# Avulsion-CSE

Avulsion-CSE is the charge-spreading engine of a molecular dynamics node ASIC.
Particles arrive on a 64-bit AXI4-Stream, every point of a 4 x 4 x 4 block of
grid points weighs every particle by exp(-r^2) and accumulates its charge, and
the sums leave on a second 64-bit AXI4-Stream. It is one ASAP7 hard macro
(`cse`) for 1.125 GHz, with eight copies of one hardened tile (`cse_tile`)
in two rows above a south strip that holds the top's own logic and four SRAMs.

![The top after its clock tree: eight tiles above the strip, the trunk up the outer channels](runs/cse_cts.png)

**Status: not signed off.** The RTL passes its testbench at both levels with
coverage and mutants, and CI checks both levels' constraints on every landing.
The tile is routed to GDS, and sign-off's timing and layout checks pass on
it (setup and hold at every corner in both modes), but 61 nets lacked
parasitics and the netlist checks could not read its netlist because of a
net-naming clash, fixed in the flow and not yet routed again (`runs/09-tile-signoff-timing-layout.rst`). The top is placed on the routed tile's views
and has its clock tree and global route, within its clock limits and 0.3 ps
short of setup; its detailed route, GDS and sign-off are not done. `signoff/pending` lists
every open item with its cause, and `runs/README.rst` every run.

## Targets and measured results

Tile figures come from run p5 (tile RTL ca8af26, flow aa1d732 and 5a7eb38),
top figures from runs t4 and c4 (a248106), and function figures from signoff's
bench, goals, coverage and mutant checks on 5a7eb38 (the RTL has not changed
since). A fresh clone of 5a7eb38 ran `make ci` in 20 minutes: 14 passed,
0 failed. Flow figures are the flow's own, not sign-off's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 pair evaluations a cycle | 64.000, mixed sets of 38 to 1000 particles, no input stall | `+test=workload` |
| Setup at SS, 889 ps, 5% OCV, 30 ps uncertainty | met | tile +8.9 ps at SS by sign-off on the routed tile (61 nets without parasitics); top +10.8 ps placed, -0.30 ps (TNS -0.34 ps) at global route after the clock tree | p5, t4, c4 |
| Hold at FF, 10 ps uncertainty | met | tile +4.3 ps at FF by sign-off; top +20.0 ps at global route | p5, c4 |
| Tile utilization | 58% | 57.8% placed, 61.1% after clock tree and route | p5 |
| Channels between tiles | at most 10 um | 9.936 um between columns, 9.990 um between rows | t3, `make floorplan-top` |
| Clock insertion | at most 595 ps from the block pin | 464.5 ps at SS (strip registers, and tile pins plus the tiles' view latency) | c4 |
| Clock skew | 80 ps in a tile, 100 ps across the block | tile 24.6 ps by sign-off; block 69.0 ps at SS, neighbouring tiles within 19.1 ps | p5, c4 |
| Layers | tiles M1-M6, top M1-M7, M8-M9 power | tile routed on M1-M6; top not routed yet | p5 |
| Static IR drop | 3% per rail (0.5% tile, 2.5% top) | not run | |
| Vt mix | SLVT at most 25% of cells | tile 0.5% routed; top 18.8% placed | p5, t3, `make vt-mix-*` |
| Latency | at most 11 cycles from SRAM read to the last tile | 7 cycles, both rows | `make latency` |
| Neighbour routes | channel width plus 5 um, no top-level cells | no top-level cell on any of the 700 nets; lengths not measured (not routed) | t3 |
| Tile model accuracy | within 20 ps of flat timing | not run | |
| Scan | full scan, four chains a tile and four in the strip | tile 4 x 832 and strip 735 to 736 flops, shifted at 5 ns in `make scan-shift-*` | p5, t3 |
| Cells | about 26,000 a tile, 14,000 for the top's logic | tile 36,802 routed (ceiling 52,000); top 20,323 placed plus 1,328 ties (ceiling 28,000) | p5, t3 |
| Coverage | 90% of lines and branches | top 99.7% / 99.6%, tile 100% / 100% | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 | top 29/30 and 20/20, tile 30/30 and 20/20 | signoff mutants |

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
| `make cse_tile-final` | the tile through routing to its GDS |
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
