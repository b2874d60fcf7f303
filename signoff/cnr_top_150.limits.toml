# Baryte-CNR top level limits, 150 MHz grade
kind = "block"
kit = "ihp-sg13g2"
cells = 50000

# static drop share of the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# sample stream from the adjacent decimator, the same delay as at 130 MHz
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 10

# output stream to the range FFT across the die, the same delay as at 130 MHz
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.85]
output_ns = [0.0, 3.85]
driver = "sg13g2_buf_2"
load_ff = 30

# cycles per 768-sample block, 60 MS/s at 150 MHz
[[goal]]
figure = "bench_block_cycles"
max = 1920

# power on the workload: 108.0 mW at 130 MHz scaled to 150 MHz
[[goal]]
figure = "power_mw"
max = 124.5

# the outline of the 130 MHz block
# 2773.44 x 1980.72 um, keep-out 554.69 um square at the northeast corner
[[goal]]
figure = "die_area_um2"
max = 5493500
