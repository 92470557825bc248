# Sign-off of the tile partition
include = "signoff/cse_tile.limits.toml"
design = "designs/cse_tile.json"

[files]
synth = "build/cse_tile/results/asap7/cse_tile/base/1_2_yosys.v"
odb = "build/cse_tile/results/asap7/cse_tile/base/6_final.odb"
gds = "build/cse_tile/results/asap7/cse_tile/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cse_tile_func.sdc", "constraints/cse_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_tile_shift.sdc", "constraints/cse_tile.sdc"]

# Port budgets of the tile, in both modes
# A neighbour path is split between two tiles, 470 ps on each side, so that either half keeps
# 389 ps after 25 ps of channel and 40 ps of skew. Minimum delays below zero make each tile meet
# hold on its own half, since no top-level cell may sit on a neighbour net.
[[timing.port]]
name = "bcast_west_*"
input_ns = [-0.010, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_east_*"
input_ns = [-0.010, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bcast_east_*"
output_ns = [-0.020, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_west_*"
output_ns = [-0.020, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_south_*"
output_ns = [-0.020, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bcast_south_*"
input_ns = [-0.010, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Feedthroughs of the lower west tile, which get 200 ps between their pins
[[timing.port]]
name = "ft_bcast_south_*"
input_ns = [-0.010, 0.220]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ft_bcast_north_*"
output_ns = [0.020, 0.439]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ft_drain_north_*"
input_ns = [-0.010, 0.439]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ft_drain_south_*"
output_ns = [0.020, 0.220]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan data crosses the top from its pins, with 20% of the period there and as much again here
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The tile number is tied to constants at the top, so no transition arrives on it
[[timing.port]]
name = "tile_id*"
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Reset from the strip's distribution register over the top's longest routes
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan enable and the clock pin
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SRAMs of the strip, which the tile's testbench instantiates around it
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into four chains after placement, so the RTL ties scan_out low"

[power]
workload = "test=workload"
