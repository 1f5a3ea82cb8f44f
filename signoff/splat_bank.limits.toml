kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0

# FUNCTIONAL MODE CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.2]

# SCAN SHIFT CLOCK
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]
