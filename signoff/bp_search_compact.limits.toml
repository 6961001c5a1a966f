# bp_search_compact: the specification's limits for the derivative in a
# smaller outline, whose outline is a goal of its own configuration

kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x34 = 2.0

# clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.022]

# ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# throughput and latency, from the sustained run's FIGURE lines
[[goal]]
figure = "block_throughput"
value = "bench_block_cycles * bench_lanes"
max = 128

[[goal]]
figure = "decision_latency"
value = "bench_latency_cycles - 128 / bench_lanes"
max = 16
