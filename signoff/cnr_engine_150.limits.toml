# Baryte-CNR FFT engine limits, 150 MHz grade
kind = "block"
kit = "ihp-sg13g2"
cells = 84000

# static drop share of the engine
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# functional clock, 150 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.23]

# scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]
