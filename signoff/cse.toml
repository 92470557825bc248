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
lef = "build/cse_tile/views/cse_tile.lef"
gds = "build/cse_tile/results/asap7/cse_tile/base/6_final.gds"
lib = { slow = "build/cse_tile/views/cse_tile_ss.lib", typical = "build/cse_tile/views/cse_tile_tt.lib", fast = "build/cse_tile/views/cse_tile_ff.lib" }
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
# strap of its net under it over 12 um rather than the whole mesh from every strap end. The
# bump map (each rail 43.2 um apart along a row, 57.8 um between rows) and the points below are
# written by scripts/power_sources.tcl from the floorplan database:
#   ODB_FILE=build/cse/results/asap7/cse/base/2_floorplan.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl
# VDD: 44 pads, 176 feed points
sources.VDD = [
  ["M9", 8.960, 8.445],
  ["M9", 8.960, 12.445],
  ["M9", 8.960, 16.445],
  ["M9", 8.960, 20.445],
  ["M9", 52.160, 8.445],
  ["M9", 52.160, 12.445],
  ["M9", 52.160, 16.445],
  ["M9", 52.160, 20.445],
  ["M9", 95.360, 8.445],
  ["M9", 95.360, 12.445],
  ["M9", 95.360, 16.445],
  ["M9", 95.360, 20.445],
  ["M9", 138.560, 8.445],
  ["M9", 138.560, 12.445],
  ["M9", 138.560, 16.445],
  ["M9", 138.560, 20.445],
  ["M9", 181.760, 8.445],
  ["M9", 181.760, 12.445],
  ["M9", 181.760, 16.445],
  ["M9", 181.760, 20.445],
  ["M9", 224.960, 8.445],
  ["M9", 224.960, 12.445],
  ["M9", 224.960, 16.445],
  ["M9", 224.960, 20.445],
  ["M9", 268.160, 8.445],
  ["M9", 268.160, 12.445],
  ["M9", 268.160, 16.445],
  ["M9", 268.160, 20.445],
  ["M9", 311.360, 8.445],
  ["M9", 311.360, 12.445],
  ["M9", 311.360, 16.445],
  ["M9", 311.360, 20.445],
  ["M9", 354.560, 8.445],
  ["M9", 354.560, 12.445],
  ["M9", 354.560, 16.445],
  ["M9", 354.560, 20.445],
  ["M9", 397.760, 8.445],
  ["M9", 397.760, 12.445],
  ["M9", 397.760, 16.445],
  ["M9", 397.760, 20.445],
  ["M9", 440.960, 8.445],
  ["M9", 440.960, 12.445],
  ["M9", 440.960, 16.445],
  ["M9", 440.960, 20.445],
  ["M9", 8.960, 66.225],
  ["M9", 8.960, 70.225],
  ["M9", 8.960, 74.225],
  ["M9", 8.960, 78.225],
  ["M9", 52.160, 66.225],
  ["M9", 52.160, 70.225],
  ["M9", 52.160, 74.225],
  ["M9", 52.160, 78.225],
  ["M9", 95.360, 66.225],
  ["M9", 95.360, 70.225],
  ["M9", 95.360, 74.225],
  ["M9", 95.360, 78.225],
  ["M9", 138.560, 66.225],
  ["M9", 138.560, 70.225],
  ["M9", 138.560, 74.225],
  ["M9", 138.560, 78.225],
  ["M9", 181.760, 66.225],
  ["M9", 181.760, 70.225],
  ["M9", 181.760, 74.225],
  ["M9", 181.760, 78.225],
  ["M9", 224.960, 66.225],
  ["M9", 224.960, 70.225],
  ["M9", 224.960, 74.225],
  ["M9", 224.960, 78.225],
  ["M9", 268.160, 66.225],
  ["M9", 268.160, 70.225],
  ["M9", 268.160, 74.225],
  ["M9", 268.160, 78.225],
  ["M9", 311.360, 66.225],
  ["M9", 311.360, 70.225],
  ["M9", 311.360, 74.225],
  ["M9", 311.360, 78.225],
  ["M9", 354.560, 66.225],
  ["M9", 354.560, 70.225],
  ["M9", 354.560, 74.225],
  ["M9", 354.560, 78.225],
  ["M9", 397.760, 66.225],
  ["M9", 397.760, 70.225],
  ["M9", 397.760, 74.225],
  ["M9", 397.760, 78.225],
  ["M9", 440.960, 66.225],
  ["M9", 440.960, 70.225],
  ["M9", 440.960, 74.225],
  ["M9", 440.960, 78.225],
  ["M9", 8.960, 124.005],
  ["M9", 8.960, 128.005],
  ["M9", 8.960, 132.005],
  ["M9", 8.960, 136.005],
  ["M9", 52.160, 124.005],
  ["M9", 52.160, 128.005],
  ["M9", 52.160, 132.005],
  ["M9", 52.160, 136.005],
  ["M9", 95.360, 124.005],
  ["M9", 95.360, 128.005],
  ["M9", 95.360, 132.005],
  ["M9", 95.360, 136.005],
  ["M9", 138.560, 124.005],
  ["M9", 138.560, 128.005],
  ["M9", 138.560, 132.005],
  ["M9", 138.560, 136.005],
  ["M9", 181.760, 124.005],
  ["M9", 181.760, 128.005],
  ["M9", 181.760, 132.005],
  ["M9", 181.760, 136.005],
  ["M9", 224.960, 124.005],
  ["M9", 224.960, 128.005],
  ["M9", 224.960, 132.005],
  ["M9", 224.960, 136.005],
  ["M9", 268.160, 124.005],
  ["M9", 268.160, 128.005],
  ["M9", 268.160, 132.005],
  ["M9", 268.160, 136.005],
  ["M9", 311.360, 124.005],
  ["M9", 311.360, 128.005],
  ["M9", 311.360, 132.005],
  ["M9", 311.360, 136.005],
  ["M9", 354.560, 124.005],
  ["M9", 354.560, 128.005],
  ["M9", 354.560, 132.005],
  ["M9", 354.560, 136.005],
  ["M9", 397.760, 124.005],
  ["M9", 397.760, 128.005],
  ["M9", 397.760, 132.005],
  ["M9", 397.760, 136.005],
  ["M9", 440.960, 124.005],
  ["M9", 440.960, 128.005],
  ["M9", 440.960, 132.005],
  ["M9", 440.960, 136.005],
  ["M9", 8.960, 181.785],
  ["M9", 8.960, 185.785],
  ["M9", 8.960, 189.785],
  ["M9", 8.960, 193.785],
  ["M9", 52.160, 181.785],
  ["M9", 52.160, 185.785],
  ["M9", 52.160, 189.785],
  ["M9", 52.160, 193.785],
  ["M9", 95.360, 181.785],
  ["M9", 95.360, 185.785],
  ["M9", 95.360, 189.785],
  ["M9", 95.360, 193.785],
  ["M9", 138.560, 181.785],
  ["M9", 138.560, 185.785],
  ["M9", 138.560, 189.785],
  ["M9", 138.560, 193.785],
  ["M9", 181.760, 181.785],
  ["M9", 181.760, 185.785],
  ["M9", 181.760, 189.785],
  ["M9", 181.760, 193.785],
  ["M9", 224.960, 181.785],
  ["M9", 224.960, 185.785],
  ["M9", 224.960, 189.785],
  ["M9", 224.960, 193.785],
  ["M9", 268.160, 181.785],
  ["M9", 268.160, 185.785],
  ["M9", 268.160, 189.785],
  ["M9", 268.160, 193.785],
  ["M9", 311.360, 181.785],
  ["M9", 311.360, 185.785],
  ["M9", 311.360, 189.785],
  ["M9", 311.360, 193.785],
  ["M9", 354.560, 181.785],
  ["M9", 354.560, 185.785],
  ["M9", 354.560, 189.785],
  ["M9", 354.560, 193.785],
  ["M9", 397.760, 181.785],
  ["M9", 397.760, 185.785],
  ["M9", 397.760, 189.785],
  ["M9", 397.760, 193.785],
  ["M9", 440.960, 181.785],
  ["M9", 440.960, 185.785],
  ["M9", 440.960, 189.785],
  ["M9", 440.960, 193.785],
]
# VSS: 40 pads, 160 feed points
sources.VSS = [
  ["M9", 27.760, 37.335],
  ["M9", 27.760, 41.335],
  ["M9", 27.760, 45.335],
  ["M9", 27.760, 49.335],
  ["M9", 70.960, 37.335],
  ["M9", 70.960, 41.335],
  ["M9", 70.960, 45.335],
  ["M9", 70.960, 49.335],
  ["M9", 114.160, 37.335],
  ["M9", 114.160, 41.335],
  ["M9", 114.160, 45.335],
  ["M9", 114.160, 49.335],
  ["M9", 157.360, 37.335],
  ["M9", 157.360, 41.335],
  ["M9", 157.360, 45.335],
  ["M9", 157.360, 49.335],
  ["M9", 200.560, 37.335],
  ["M9", 200.560, 41.335],
  ["M9", 200.560, 45.335],
  ["M9", 200.560, 49.335],
  ["M9", 243.760, 37.335],
  ["M9", 243.760, 41.335],
  ["M9", 243.760, 45.335],
  ["M9", 243.760, 49.335],
  ["M9", 286.960, 37.335],
  ["M9", 286.960, 41.335],
  ["M9", 286.960, 45.335],
  ["M9", 286.960, 49.335],
  ["M9", 330.160, 37.335],
  ["M9", 330.160, 41.335],
  ["M9", 330.160, 45.335],
  ["M9", 330.160, 49.335],
  ["M9", 373.360, 37.335],
  ["M9", 373.360, 41.335],
  ["M9", 373.360, 45.335],
  ["M9", 373.360, 49.335],
  ["M9", 416.560, 37.335],
  ["M9", 416.560, 41.335],
  ["M9", 416.560, 45.335],
  ["M9", 416.560, 49.335],
  ["M9", 27.760, 95.115],
  ["M9", 27.760, 99.115],
  ["M9", 27.760, 103.115],
  ["M9", 27.760, 107.115],
  ["M9", 70.960, 95.115],
  ["M9", 70.960, 99.115],
  ["M9", 70.960, 103.115],
  ["M9", 70.960, 107.115],
  ["M9", 114.160, 95.115],
  ["M9", 114.160, 99.115],
  ["M9", 114.160, 103.115],
  ["M9", 114.160, 107.115],
  ["M9", 157.360, 95.115],
  ["M9", 157.360, 99.115],
  ["M9", 157.360, 103.115],
  ["M9", 157.360, 107.115],
  ["M9", 200.560, 95.115],
  ["M9", 200.560, 99.115],
  ["M9", 200.560, 103.115],
  ["M9", 200.560, 107.115],
  ["M9", 243.760, 95.115],
  ["M9", 243.760, 99.115],
  ["M9", 243.760, 103.115],
  ["M9", 243.760, 107.115],
  ["M9", 286.960, 95.115],
  ["M9", 286.960, 99.115],
  ["M9", 286.960, 103.115],
  ["M9", 286.960, 107.115],
  ["M9", 330.160, 95.115],
  ["M9", 330.160, 99.115],
  ["M9", 330.160, 103.115],
  ["M9", 330.160, 107.115],
  ["M9", 373.360, 95.115],
  ["M9", 373.360, 99.115],
  ["M9", 373.360, 103.115],
  ["M9", 373.360, 107.115],
  ["M9", 416.560, 95.115],
  ["M9", 416.560, 99.115],
  ["M9", 416.560, 103.115],
  ["M9", 416.560, 107.115],
  ["M9", 27.760, 152.895],
  ["M9", 27.760, 156.895],
  ["M9", 27.760, 160.895],
  ["M9", 27.760, 164.895],
  ["M9", 70.960, 152.895],
  ["M9", 70.960, 156.895],
  ["M9", 70.960, 160.895],
  ["M9", 70.960, 164.895],
  ["M9", 114.160, 152.895],
  ["M9", 114.160, 156.895],
  ["M9", 114.160, 160.895],
  ["M9", 114.160, 164.895],
  ["M9", 157.360, 152.895],
  ["M9", 157.360, 156.895],
  ["M9", 157.360, 160.895],
  ["M9", 157.360, 164.895],
  ["M9", 200.560, 152.895],
  ["M9", 200.560, 156.895],
  ["M9", 200.560, 160.895],
  ["M9", 200.560, 164.895],
  ["M9", 243.760, 152.895],
  ["M9", 243.760, 156.895],
  ["M9", 243.760, 160.895],
  ["M9", 243.760, 164.895],
  ["M9", 286.960, 152.895],
  ["M9", 286.960, 156.895],
  ["M9", 286.960, 160.895],
  ["M9", 286.960, 164.895],
  ["M9", 330.160, 152.895],
  ["M9", 330.160, 156.895],
  ["M9", 330.160, 160.895],
  ["M9", 330.160, 164.895],
  ["M9", 373.360, 152.895],
  ["M9", 373.360, 156.895],
  ["M9", 373.360, 160.895],
  ["M9", 373.360, 164.895],
  ["M9", 416.560, 152.895],
  ["M9", 416.560, 156.895],
  ["M9", 416.560, 160.895],
  ["M9", 416.560, 164.895],
  ["M9", 27.760, 210.675],
  ["M9", 27.760, 214.675],
  ["M9", 27.760, 218.675],
  ["M9", 27.760, 222.675],
  ["M9", 70.960, 210.675],
  ["M9", 70.960, 214.675],
  ["M9", 70.960, 218.675],
  ["M9", 70.960, 222.675],
  ["M9", 114.160, 210.675],
  ["M9", 114.160, 214.675],
  ["M9", 114.160, 218.675],
  ["M9", 114.160, 222.675],
  ["M9", 157.360, 210.675],
  ["M9", 157.360, 214.675],
  ["M9", 157.360, 218.675],
  ["M9", 157.360, 222.675],
  ["M9", 200.560, 210.675],
  ["M9", 200.560, 214.675],
  ["M9", 200.560, 218.675],
  ["M9", 200.560, 222.675],
  ["M9", 243.760, 210.675],
  ["M9", 243.760, 214.675],
  ["M9", 243.760, 218.675],
  ["M9", 243.760, 222.675],
  ["M9", 286.960, 210.675],
  ["M9", 286.960, 214.675],
  ["M9", 286.960, 218.675],
  ["M9", 286.960, 222.675],
  ["M9", 330.160, 210.675],
  ["M9", 330.160, 214.675],
  ["M9", 330.160, 218.675],
  ["M9", 330.160, 222.675],
  ["M9", 373.360, 210.675],
  ["M9", 373.360, 214.675],
  ["M9", 373.360, 218.675],
  ["M9", 373.360, 222.675],
  ["M9", 416.560, 210.675],
  ["M9", 416.560, 214.675],
  ["M9", 416.560, 218.675],
  ["M9", 416.560, 222.675],
]
