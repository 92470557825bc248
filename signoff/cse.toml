# Sign-off of the engine top level
include = "signoff/cse.limits.toml"
design = "designs/cse.json"
patience = 4

[files]
synth = "build/cse/results/asap7/cse/base/1_2_yosys.v"
odb = "build/cse/results/asap7/cse/base/6_final.odb"
gds = "build/cse/results/asap7/cse/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cse.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Hardened tile, placed eight times
[[macro]]
name = "cse_tile"
lef = "build/cse_tile/views_derated/cse_tile.lef"
gds = "build/cse_tile/results/asap7/cse_tile/base/6_final.gds"
lib = { slow = "build/cse_tile/views_derated/cse_tile_ss.lib", typical = "build/cse_tile/views_derated/cse_tile_tt.lib", fast = "build/cse_tile/views_derated/cse_tile_ff.lib" }
report = "build/signoff/cse_tile/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "strip flops are swapped for scan flops and stitched into four chains after placement, and the tiles arrive stitched, so the RTL ties scan_out low"

# Reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin with no timing to clk, sampled by the two flops of u_reset_sync"

[power]
workload = "test=workload"

# Feed points of the drop analysis
# The supplies arrive from the chip's bumps, one 16 um pad at a time, so each pad feeds the M9
# straps of its net under it over 12 um rather than the whole mesh from every strap end. The
# bump map (each rail 43.2 um apart along a row, 57.8 um between its rows) and the points below
# are written by scripts/power_sources.tcl from the floorplan database:
#   ODB_FILE=build/cse/results/asap7/cse/base/2_floorplan.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl
# VDD: 40 pads, 320 feed points
sources.VDD = [
  ["M9", 16.360, 8.445],
  ["M9", 16.360, 12.445],
  ["M9", 16.360, 16.445],
  ["M9", 16.360, 20.445],
  ["M9", 23.560, 8.445],
  ["M9", 23.560, 12.445],
  ["M9", 23.560, 16.445],
  ["M9", 23.560, 20.445],
  ["M9", 59.560, 8.445],
  ["M9", 59.560, 12.445],
  ["M9", 59.560, 16.445],
  ["M9", 59.560, 20.445],
  ["M9", 66.760, 8.445],
  ["M9", 66.760, 12.445],
  ["M9", 66.760, 16.445],
  ["M9", 66.760, 20.445],
  ["M9", 102.760, 8.445],
  ["M9", 102.760, 12.445],
  ["M9", 102.760, 16.445],
  ["M9", 102.760, 20.445],
  ["M9", 109.960, 8.445],
  ["M9", 109.960, 12.445],
  ["M9", 109.960, 16.445],
  ["M9", 109.960, 20.445],
  ["M9", 145.960, 8.445],
  ["M9", 145.960, 12.445],
  ["M9", 145.960, 16.445],
  ["M9", 145.960, 20.445],
  ["M9", 153.160, 8.445],
  ["M9", 153.160, 12.445],
  ["M9", 153.160, 16.445],
  ["M9", 153.160, 20.445],
  ["M9", 189.160, 8.445],
  ["M9", 189.160, 12.445],
  ["M9", 189.160, 16.445],
  ["M9", 189.160, 20.445],
  ["M9", 196.360, 8.445],
  ["M9", 196.360, 12.445],
  ["M9", 196.360, 16.445],
  ["M9", 196.360, 20.445],
  ["M9", 232.360, 8.445],
  ["M9", 232.360, 12.445],
  ["M9", 232.360, 16.445],
  ["M9", 232.360, 20.445],
  ["M9", 239.560, 8.445],
  ["M9", 239.560, 12.445],
  ["M9", 239.560, 16.445],
  ["M9", 239.560, 20.445],
  ["M9", 275.560, 8.445],
  ["M9", 275.560, 12.445],
  ["M9", 275.560, 16.445],
  ["M9", 275.560, 20.445],
  ["M9", 282.760, 8.445],
  ["M9", 282.760, 12.445],
  ["M9", 282.760, 16.445],
  ["M9", 282.760, 20.445],
  ["M9", 318.760, 8.445],
  ["M9", 318.760, 12.445],
  ["M9", 318.760, 16.445],
  ["M9", 318.760, 20.445],
  ["M9", 325.960, 8.445],
  ["M9", 325.960, 12.445],
  ["M9", 325.960, 16.445],
  ["M9", 325.960, 20.445],
  ["M9", 361.960, 8.445],
  ["M9", 361.960, 12.445],
  ["M9", 361.960, 16.445],
  ["M9", 361.960, 20.445],
  ["M9", 369.160, 8.445],
  ["M9", 369.160, 12.445],
  ["M9", 369.160, 16.445],
  ["M9", 369.160, 20.445],
  ["M9", 405.160, 8.445],
  ["M9", 405.160, 12.445],
  ["M9", 405.160, 16.445],
  ["M9", 405.160, 20.445],
  ["M9", 412.360, 8.445],
  ["M9", 412.360, 12.445],
  ["M9", 412.360, 16.445],
  ["M9", 412.360, 20.445],
  ["M9", 16.360, 66.225],
  ["M9", 16.360, 70.225],
  ["M9", 16.360, 74.225],
  ["M9", 16.360, 78.225],
  ["M9", 23.560, 66.225],
  ["M9", 23.560, 70.225],
  ["M9", 23.560, 74.225],
  ["M9", 23.560, 78.225],
  ["M9", 59.560, 66.225],
  ["M9", 59.560, 70.225],
  ["M9", 59.560, 74.225],
  ["M9", 59.560, 78.225],
  ["M9", 66.760, 66.225],
  ["M9", 66.760, 70.225],
  ["M9", 66.760, 74.225],
  ["M9", 66.760, 78.225],
  ["M9", 102.760, 66.225],
  ["M9", 102.760, 70.225],
  ["M9", 102.760, 74.225],
  ["M9", 102.760, 78.225],
  ["M9", 109.960, 66.225],
  ["M9", 109.960, 70.225],
  ["M9", 109.960, 74.225],
  ["M9", 109.960, 78.225],
  ["M9", 145.960, 66.225],
  ["M9", 145.960, 70.225],
  ["M9", 145.960, 74.225],
  ["M9", 145.960, 78.225],
  ["M9", 153.160, 66.225],
  ["M9", 153.160, 70.225],
  ["M9", 153.160, 74.225],
  ["M9", 153.160, 78.225],
  ["M9", 189.160, 66.225],
  ["M9", 189.160, 70.225],
  ["M9", 189.160, 74.225],
  ["M9", 189.160, 78.225],
  ["M9", 196.360, 66.225],
  ["M9", 196.360, 70.225],
  ["M9", 196.360, 74.225],
  ["M9", 196.360, 78.225],
  ["M9", 232.360, 66.225],
  ["M9", 232.360, 70.225],
  ["M9", 232.360, 74.225],
  ["M9", 232.360, 78.225],
  ["M9", 239.560, 66.225],
  ["M9", 239.560, 70.225],
  ["M9", 239.560, 74.225],
  ["M9", 239.560, 78.225],
  ["M9", 275.560, 66.225],
  ["M9", 275.560, 70.225],
  ["M9", 275.560, 74.225],
  ["M9", 275.560, 78.225],
  ["M9", 282.760, 66.225],
  ["M9", 282.760, 70.225],
  ["M9", 282.760, 74.225],
  ["M9", 282.760, 78.225],
  ["M9", 318.760, 66.225],
  ["M9", 318.760, 70.225],
  ["M9", 318.760, 74.225],
  ["M9", 318.760, 78.225],
  ["M9", 325.960, 66.225],
  ["M9", 325.960, 70.225],
  ["M9", 325.960, 74.225],
  ["M9", 325.960, 78.225],
  ["M9", 361.960, 66.225],
  ["M9", 361.960, 70.225],
  ["M9", 361.960, 74.225],
  ["M9", 361.960, 78.225],
  ["M9", 369.160, 66.225],
  ["M9", 369.160, 70.225],
  ["M9", 369.160, 74.225],
  ["M9", 369.160, 78.225],
  ["M9", 405.160, 66.225],
  ["M9", 405.160, 70.225],
  ["M9", 405.160, 74.225],
  ["M9", 405.160, 78.225],
  ["M9", 412.360, 66.225],
  ["M9", 412.360, 70.225],
  ["M9", 412.360, 74.225],
  ["M9", 412.360, 78.225],
  ["M9", 16.360, 124.005],
  ["M9", 16.360, 128.005],
  ["M9", 16.360, 132.005],
  ["M9", 16.360, 136.005],
  ["M9", 23.560, 124.005],
  ["M9", 23.560, 128.005],
  ["M9", 23.560, 132.005],
  ["M9", 23.560, 136.005],
  ["M9", 59.560, 124.005],
  ["M9", 59.560, 128.005],
  ["M9", 59.560, 132.005],
  ["M9", 59.560, 136.005],
  ["M9", 66.760, 124.005],
  ["M9", 66.760, 128.005],
  ["M9", 66.760, 132.005],
  ["M9", 66.760, 136.005],
  ["M9", 102.760, 124.005],
  ["M9", 102.760, 128.005],
  ["M9", 102.760, 132.005],
  ["M9", 102.760, 136.005],
  ["M9", 109.960, 124.005],
  ["M9", 109.960, 128.005],
  ["M9", 109.960, 132.005],
  ["M9", 109.960, 136.005],
  ["M9", 145.960, 124.005],
  ["M9", 145.960, 128.005],
  ["M9", 145.960, 132.005],
  ["M9", 145.960, 136.005],
  ["M9", 153.160, 124.005],
  ["M9", 153.160, 128.005],
  ["M9", 153.160, 132.005],
  ["M9", 153.160, 136.005],
  ["M9", 189.160, 124.005],
  ["M9", 189.160, 128.005],
  ["M9", 189.160, 132.005],
  ["M9", 189.160, 136.005],
  ["M9", 196.360, 124.005],
  ["M9", 196.360, 128.005],
  ["M9", 196.360, 132.005],
  ["M9", 196.360, 136.005],
  ["M9", 232.360, 124.005],
  ["M9", 232.360, 128.005],
  ["M9", 232.360, 132.005],
  ["M9", 232.360, 136.005],
  ["M9", 239.560, 124.005],
  ["M9", 239.560, 128.005],
  ["M9", 239.560, 132.005],
  ["M9", 239.560, 136.005],
  ["M9", 275.560, 124.005],
  ["M9", 275.560, 128.005],
  ["M9", 275.560, 132.005],
  ["M9", 275.560, 136.005],
  ["M9", 282.760, 124.005],
  ["M9", 282.760, 128.005],
  ["M9", 282.760, 132.005],
  ["M9", 282.760, 136.005],
  ["M9", 318.760, 124.005],
  ["M9", 318.760, 128.005],
  ["M9", 318.760, 132.005],
  ["M9", 318.760, 136.005],
  ["M9", 325.960, 124.005],
  ["M9", 325.960, 128.005],
  ["M9", 325.960, 132.005],
  ["M9", 325.960, 136.005],
  ["M9", 361.960, 124.005],
  ["M9", 361.960, 128.005],
  ["M9", 361.960, 132.005],
  ["M9", 361.960, 136.005],
  ["M9", 369.160, 124.005],
  ["M9", 369.160, 128.005],
  ["M9", 369.160, 132.005],
  ["M9", 369.160, 136.005],
  ["M9", 405.160, 124.005],
  ["M9", 405.160, 128.005],
  ["M9", 405.160, 132.005],
  ["M9", 405.160, 136.005],
  ["M9", 412.360, 124.005],
  ["M9", 412.360, 128.005],
  ["M9", 412.360, 132.005],
  ["M9", 412.360, 136.005],
  ["M9", 16.360, 181.785],
  ["M9", 16.360, 185.785],
  ["M9", 16.360, 189.785],
  ["M9", 16.360, 193.785],
  ["M9", 23.560, 181.785],
  ["M9", 23.560, 185.785],
  ["M9", 23.560, 189.785],
  ["M9", 23.560, 193.785],
  ["M9", 59.560, 181.785],
  ["M9", 59.560, 185.785],
  ["M9", 59.560, 189.785],
  ["M9", 59.560, 193.785],
  ["M9", 66.760, 181.785],
  ["M9", 66.760, 185.785],
  ["M9", 66.760, 189.785],
  ["M9", 66.760, 193.785],
  ["M9", 102.760, 181.785],
  ["M9", 102.760, 185.785],
  ["M9", 102.760, 189.785],
  ["M9", 102.760, 193.785],
  ["M9", 109.960, 181.785],
  ["M9", 109.960, 185.785],
  ["M9", 109.960, 189.785],
  ["M9", 109.960, 193.785],
  ["M9", 145.960, 181.785],
  ["M9", 145.960, 185.785],
  ["M9", 145.960, 189.785],
  ["M9", 145.960, 193.785],
  ["M9", 153.160, 181.785],
  ["M9", 153.160, 185.785],
  ["M9", 153.160, 189.785],
  ["M9", 153.160, 193.785],
  ["M9", 189.160, 181.785],
  ["M9", 189.160, 185.785],
  ["M9", 189.160, 189.785],
  ["M9", 189.160, 193.785],
  ["M9", 196.360, 181.785],
  ["M9", 196.360, 185.785],
  ["M9", 196.360, 189.785],
  ["M9", 196.360, 193.785],
  ["M9", 232.360, 181.785],
  ["M9", 232.360, 185.785],
  ["M9", 232.360, 189.785],
  ["M9", 232.360, 193.785],
  ["M9", 239.560, 181.785],
  ["M9", 239.560, 185.785],
  ["M9", 239.560, 189.785],
  ["M9", 239.560, 193.785],
  ["M9", 275.560, 181.785],
  ["M9", 275.560, 185.785],
  ["M9", 275.560, 189.785],
  ["M9", 275.560, 193.785],
  ["M9", 282.760, 181.785],
  ["M9", 282.760, 185.785],
  ["M9", 282.760, 189.785],
  ["M9", 282.760, 193.785],
  ["M9", 318.760, 181.785],
  ["M9", 318.760, 185.785],
  ["M9", 318.760, 189.785],
  ["M9", 318.760, 193.785],
  ["M9", 325.960, 181.785],
  ["M9", 325.960, 185.785],
  ["M9", 325.960, 189.785],
  ["M9", 325.960, 193.785],
  ["M9", 361.960, 181.785],
  ["M9", 361.960, 185.785],
  ["M9", 361.960, 189.785],
  ["M9", 361.960, 193.785],
  ["M9", 369.160, 181.785],
  ["M9", 369.160, 185.785],
  ["M9", 369.160, 189.785],
  ["M9", 369.160, 193.785],
  ["M9", 405.160, 181.785],
  ["M9", 405.160, 185.785],
  ["M9", 405.160, 189.785],
  ["M9", 405.160, 193.785],
  ["M9", 412.360, 181.785],
  ["M9", 412.360, 185.785],
  ["M9", 412.360, 189.785],
  ["M9", 412.360, 193.785],
]
# VSS: 40 pads, 320 feed points
sources.VSS = [
  ["M9", 42.160, 37.335],
  ["M9", 42.160, 41.335],
  ["M9", 42.160, 45.335],
  ["M9", 42.160, 49.335],
  ["M9", 49.360, 37.335],
  ["M9", 49.360, 41.335],
  ["M9", 49.360, 45.335],
  ["M9", 49.360, 49.335],
  ["M9", 85.360, 37.335],
  ["M9", 85.360, 41.335],
  ["M9", 85.360, 45.335],
  ["M9", 85.360, 49.335],
  ["M9", 92.560, 37.335],
  ["M9", 92.560, 41.335],
  ["M9", 92.560, 45.335],
  ["M9", 92.560, 49.335],
  ["M9", 128.560, 37.335],
  ["M9", 128.560, 41.335],
  ["M9", 128.560, 45.335],
  ["M9", 128.560, 49.335],
  ["M9", 135.760, 37.335],
  ["M9", 135.760, 41.335],
  ["M9", 135.760, 45.335],
  ["M9", 135.760, 49.335],
  ["M9", 171.760, 37.335],
  ["M9", 171.760, 41.335],
  ["M9", 171.760, 45.335],
  ["M9", 171.760, 49.335],
  ["M9", 178.960, 37.335],
  ["M9", 178.960, 41.335],
  ["M9", 178.960, 45.335],
  ["M9", 178.960, 49.335],
  ["M9", 214.960, 37.335],
  ["M9", 214.960, 41.335],
  ["M9", 214.960, 45.335],
  ["M9", 214.960, 49.335],
  ["M9", 222.160, 37.335],
  ["M9", 222.160, 41.335],
  ["M9", 222.160, 45.335],
  ["M9", 222.160, 49.335],
  ["M9", 258.160, 37.335],
  ["M9", 258.160, 41.335],
  ["M9", 258.160, 45.335],
  ["M9", 258.160, 49.335],
  ["M9", 265.360, 37.335],
  ["M9", 265.360, 41.335],
  ["M9", 265.360, 45.335],
  ["M9", 265.360, 49.335],
  ["M9", 301.360, 37.335],
  ["M9", 301.360, 41.335],
  ["M9", 301.360, 45.335],
  ["M9", 301.360, 49.335],
  ["M9", 308.560, 37.335],
  ["M9", 308.560, 41.335],
  ["M9", 308.560, 45.335],
  ["M9", 308.560, 49.335],
  ["M9", 344.560, 37.335],
  ["M9", 344.560, 41.335],
  ["M9", 344.560, 45.335],
  ["M9", 344.560, 49.335],
  ["M9", 351.760, 37.335],
  ["M9", 351.760, 41.335],
  ["M9", 351.760, 45.335],
  ["M9", 351.760, 49.335],
  ["M9", 387.760, 37.335],
  ["M9", 387.760, 41.335],
  ["M9", 387.760, 45.335],
  ["M9", 387.760, 49.335],
  ["M9", 394.960, 37.335],
  ["M9", 394.960, 41.335],
  ["M9", 394.960, 45.335],
  ["M9", 394.960, 49.335],
  ["M9", 430.960, 37.335],
  ["M9", 430.960, 41.335],
  ["M9", 430.960, 45.335],
  ["M9", 430.960, 49.335],
  ["M9", 438.160, 37.335],
  ["M9", 438.160, 41.335],
  ["M9", 438.160, 45.335],
  ["M9", 438.160, 49.335],
  ["M9", 42.160, 95.115],
  ["M9", 42.160, 99.115],
  ["M9", 42.160, 103.115],
  ["M9", 42.160, 107.115],
  ["M9", 49.360, 95.115],
  ["M9", 49.360, 99.115],
  ["M9", 49.360, 103.115],
  ["M9", 49.360, 107.115],
  ["M9", 85.360, 95.115],
  ["M9", 85.360, 99.115],
  ["M9", 85.360, 103.115],
  ["M9", 85.360, 107.115],
  ["M9", 92.560, 95.115],
  ["M9", 92.560, 99.115],
  ["M9", 92.560, 103.115],
  ["M9", 92.560, 107.115],
  ["M9", 128.560, 95.115],
  ["M9", 128.560, 99.115],
  ["M9", 128.560, 103.115],
  ["M9", 128.560, 107.115],
  ["M9", 135.760, 95.115],
  ["M9", 135.760, 99.115],
  ["M9", 135.760, 103.115],
  ["M9", 135.760, 107.115],
  ["M9", 171.760, 95.115],
  ["M9", 171.760, 99.115],
  ["M9", 171.760, 103.115],
  ["M9", 171.760, 107.115],
  ["M9", 178.960, 95.115],
  ["M9", 178.960, 99.115],
  ["M9", 178.960, 103.115],
  ["M9", 178.960, 107.115],
  ["M9", 214.960, 95.115],
  ["M9", 214.960, 99.115],
  ["M9", 214.960, 103.115],
  ["M9", 214.960, 107.115],
  ["M9", 222.160, 95.115],
  ["M9", 222.160, 99.115],
  ["M9", 222.160, 103.115],
  ["M9", 222.160, 107.115],
  ["M9", 258.160, 95.115],
  ["M9", 258.160, 99.115],
  ["M9", 258.160, 103.115],
  ["M9", 258.160, 107.115],
  ["M9", 265.360, 95.115],
  ["M9", 265.360, 99.115],
  ["M9", 265.360, 103.115],
  ["M9", 265.360, 107.115],
  ["M9", 301.360, 95.115],
  ["M9", 301.360, 99.115],
  ["M9", 301.360, 103.115],
  ["M9", 301.360, 107.115],
  ["M9", 308.560, 95.115],
  ["M9", 308.560, 99.115],
  ["M9", 308.560, 103.115],
  ["M9", 308.560, 107.115],
  ["M9", 344.560, 95.115],
  ["M9", 344.560, 99.115],
  ["M9", 344.560, 103.115],
  ["M9", 344.560, 107.115],
  ["M9", 351.760, 95.115],
  ["M9", 351.760, 99.115],
  ["M9", 351.760, 103.115],
  ["M9", 351.760, 107.115],
  ["M9", 387.760, 95.115],
  ["M9", 387.760, 99.115],
  ["M9", 387.760, 103.115],
  ["M9", 387.760, 107.115],
  ["M9", 394.960, 95.115],
  ["M9", 394.960, 99.115],
  ["M9", 394.960, 103.115],
  ["M9", 394.960, 107.115],
  ["M9", 430.960, 95.115],
  ["M9", 430.960, 99.115],
  ["M9", 430.960, 103.115],
  ["M9", 430.960, 107.115],
  ["M9", 438.160, 95.115],
  ["M9", 438.160, 99.115],
  ["M9", 438.160, 103.115],
  ["M9", 438.160, 107.115],
  ["M9", 42.160, 152.895],
  ["M9", 42.160, 156.895],
  ["M9", 42.160, 160.895],
  ["M9", 42.160, 164.895],
  ["M9", 49.360, 152.895],
  ["M9", 49.360, 156.895],
  ["M9", 49.360, 160.895],
  ["M9", 49.360, 164.895],
  ["M9", 85.360, 152.895],
  ["M9", 85.360, 156.895],
  ["M9", 85.360, 160.895],
  ["M9", 85.360, 164.895],
  ["M9", 92.560, 152.895],
  ["M9", 92.560, 156.895],
  ["M9", 92.560, 160.895],
  ["M9", 92.560, 164.895],
  ["M9", 128.560, 152.895],
  ["M9", 128.560, 156.895],
  ["M9", 128.560, 160.895],
  ["M9", 128.560, 164.895],
  ["M9", 135.760, 152.895],
  ["M9", 135.760, 156.895],
  ["M9", 135.760, 160.895],
  ["M9", 135.760, 164.895],
  ["M9", 171.760, 152.895],
  ["M9", 171.760, 156.895],
  ["M9", 171.760, 160.895],
  ["M9", 171.760, 164.895],
  ["M9", 178.960, 152.895],
  ["M9", 178.960, 156.895],
  ["M9", 178.960, 160.895],
  ["M9", 178.960, 164.895],
  ["M9", 214.960, 152.895],
  ["M9", 214.960, 156.895],
  ["M9", 214.960, 160.895],
  ["M9", 214.960, 164.895],
  ["M9", 222.160, 152.895],
  ["M9", 222.160, 156.895],
  ["M9", 222.160, 160.895],
  ["M9", 222.160, 164.895],
  ["M9", 258.160, 152.895],
  ["M9", 258.160, 156.895],
  ["M9", 258.160, 160.895],
  ["M9", 258.160, 164.895],
  ["M9", 265.360, 152.895],
  ["M9", 265.360, 156.895],
  ["M9", 265.360, 160.895],
  ["M9", 265.360, 164.895],
  ["M9", 301.360, 152.895],
  ["M9", 301.360, 156.895],
  ["M9", 301.360, 160.895],
  ["M9", 301.360, 164.895],
  ["M9", 308.560, 152.895],
  ["M9", 308.560, 156.895],
  ["M9", 308.560, 160.895],
  ["M9", 308.560, 164.895],
  ["M9", 344.560, 152.895],
  ["M9", 344.560, 156.895],
  ["M9", 344.560, 160.895],
  ["M9", 344.560, 164.895],
  ["M9", 351.760, 152.895],
  ["M9", 351.760, 156.895],
  ["M9", 351.760, 160.895],
  ["M9", 351.760, 164.895],
  ["M9", 387.760, 152.895],
  ["M9", 387.760, 156.895],
  ["M9", 387.760, 160.895],
  ["M9", 387.760, 164.895],
  ["M9", 394.960, 152.895],
  ["M9", 394.960, 156.895],
  ["M9", 394.960, 160.895],
  ["M9", 394.960, 164.895],
  ["M9", 430.960, 152.895],
  ["M9", 430.960, 156.895],
  ["M9", 430.960, 160.895],
  ["M9", 430.960, 164.895],
  ["M9", 438.160, 152.895],
  ["M9", 438.160, 156.895],
  ["M9", 438.160, 160.895],
  ["M9", 438.160, 164.895],
  ["M9", 42.160, 210.675],
  ["M9", 42.160, 214.675],
  ["M9", 42.160, 218.675],
  ["M9", 42.160, 222.675],
  ["M9", 49.360, 210.675],
  ["M9", 49.360, 214.675],
  ["M9", 49.360, 218.675],
  ["M9", 49.360, 222.675],
  ["M9", 85.360, 210.675],
  ["M9", 85.360, 214.675],
  ["M9", 85.360, 218.675],
  ["M9", 85.360, 222.675],
  ["M9", 92.560, 210.675],
  ["M9", 92.560, 214.675],
  ["M9", 92.560, 218.675],
  ["M9", 92.560, 222.675],
  ["M9", 128.560, 210.675],
  ["M9", 128.560, 214.675],
  ["M9", 128.560, 218.675],
  ["M9", 128.560, 222.675],
  ["M9", 135.760, 210.675],
  ["M9", 135.760, 214.675],
  ["M9", 135.760, 218.675],
  ["M9", 135.760, 222.675],
  ["M9", 171.760, 210.675],
  ["M9", 171.760, 214.675],
  ["M9", 171.760, 218.675],
  ["M9", 171.760, 222.675],
  ["M9", 178.960, 210.675],
  ["M9", 178.960, 214.675],
  ["M9", 178.960, 218.675],
  ["M9", 178.960, 222.675],
  ["M9", 214.960, 210.675],
  ["M9", 214.960, 214.675],
  ["M9", 214.960, 218.675],
  ["M9", 214.960, 222.675],
  ["M9", 222.160, 210.675],
  ["M9", 222.160, 214.675],
  ["M9", 222.160, 218.675],
  ["M9", 222.160, 222.675],
  ["M9", 258.160, 210.675],
  ["M9", 258.160, 214.675],
  ["M9", 258.160, 218.675],
  ["M9", 258.160, 222.675],
  ["M9", 265.360, 210.675],
  ["M9", 265.360, 214.675],
  ["M9", 265.360, 218.675],
  ["M9", 265.360, 222.675],
  ["M9", 301.360, 210.675],
  ["M9", 301.360, 214.675],
  ["M9", 301.360, 218.675],
  ["M9", 301.360, 222.675],
  ["M9", 308.560, 210.675],
  ["M9", 308.560, 214.675],
  ["M9", 308.560, 218.675],
  ["M9", 308.560, 222.675],
  ["M9", 344.560, 210.675],
  ["M9", 344.560, 214.675],
  ["M9", 344.560, 218.675],
  ["M9", 344.560, 222.675],
  ["M9", 351.760, 210.675],
  ["M9", 351.760, 214.675],
  ["M9", 351.760, 218.675],
  ["M9", 351.760, 222.675],
  ["M9", 387.760, 210.675],
  ["M9", 387.760, 214.675],
  ["M9", 387.760, 218.675],
  ["M9", 387.760, 222.675],
  ["M9", 394.960, 210.675],
  ["M9", 394.960, 214.675],
  ["M9", 394.960, 218.675],
  ["M9", 394.960, 222.675],
  ["M9", 430.960, 210.675],
  ["M9", 430.960, 214.675],
  ["M9", 430.960, 218.675],
  ["M9", 430.960, 222.675],
  ["M9", 438.160, 210.675],
  ["M9", 438.160, 214.675],
  ["M9", 438.160, 218.675],
  ["M9", 438.160, 222.675],
]
