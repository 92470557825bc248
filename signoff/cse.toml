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
