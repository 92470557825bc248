# Limits of the tile partition, from the specification
kind = "block"
kit = "asap7"
cells = 52000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Tile signals and supplies stay on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The tile's share of the 3% static drop
[limits]
ir_drop_pct = 0.5

# Outline at 58% utilization, fixed at RTL freeze (106.704 x 78.57 um)
[[goal]]
figure = "die_area_um2"
max = 8384
