# Limits of the engine top level, from the specification
kind = "block"
kit = "asap7"
cells = 28000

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

# Stream budgets in functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Signals up to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power taken for the drop analysis
[power]
macro_mw.fakeram_256x64 = 6.0
macro_mw.fakeram7_64x256 = 6.0

# The top's share of the 3% static drop
[limits]
ir_drop_pct = 2.5

# Sustained throughput of the workload run
[[goal]]
figure = "bench_pairs_per_cycle"
min = 64

# Outline from the tile's outline, 10 um channels and the strip, fixed at RTL freeze (460.944 x 231.12 um)
[[goal]]
figure = "die_area_um2"
max = 106534
