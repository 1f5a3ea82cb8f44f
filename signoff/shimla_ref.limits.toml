kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.0

# FUNCTIONAL MODE CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# DOT STREAM, WEST EDGE
[[timing.port]]
name = "dot_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# REFERENCE STREAM, EAST EDGE
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# APB, SOUTH EDGE
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SUSTAINED THROUGHPUT ON A FULL-COVERAGE PAGE
[[goal]]
figure = "bench_dots_per_kcycle"
min = 1250
