kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func", "capture", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS

[[timing.port]]
name = "quad_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "fab_req_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "fab_fill_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
output_pct = [0.0, 40.0]

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_quads_per_slice_cycle"
min = 0.9

[[goal]]
figure = "bench_quad_to_burst_cycles"
max = 14

# OUTLINE
# 2:1, set by two rows of slices at their outline, the arm and the core margins

[[goal]]
figure = "die_area_um2"
max = 206000
