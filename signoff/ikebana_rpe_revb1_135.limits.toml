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

# Speed grade: clk_core at 135 MHz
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

# Revision A outline, fixed at RTL freeze: 2,320.8 x 1,655.64 um
[[goal]]
figure = "die_area_um2"
min = 3842408
max = 3842410
