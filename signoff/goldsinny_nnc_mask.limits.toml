kind = "block"
kit = "asap7"
cells = 104000
related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 3.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.924
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.848
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = "tower_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM POWER FOR IR DROP
[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_64x256 = 4.5

# LATENCY AND THROUGHPUT
[[goal]]
figure = "bench_latency_max_cycles"
max = 35

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_cycles_per_decision"
max = 27

# OUTLINE
# Frozen with the RTL: die 199.692 x 133.920 um, 1.5:1 at 52% starting
# utilization.
[[goal]]
figure = "die_area_um2"
max = 26743
