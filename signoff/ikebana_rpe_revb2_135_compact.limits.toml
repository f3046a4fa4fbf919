kind = "block"
kit = "ihp-sg13g2"
cells = 80000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.407

# Compact derivative of revision B2: clk_core at 135 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_max_cycles_per_row"
max = 1024

[[goal]]
figure = "bench_max_proposal_latency_cycles"
max = 512

# Compact outline: a plain rectangle of at most 3,150,000 um2, 1.2 to 1.5 times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 3150000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.2
max = 1.5
