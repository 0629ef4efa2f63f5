kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

# CLOCKS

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

[power]
macro_mw.fakeram7_128x64 = 3.0

# OUTLINE
# 1:1.6 at 54% utilization of the frozen netlist after scan, with one row step
# of rounding

[[goal]]
figure = "die_area_um2"
max = 9420
