# FFT engine settings shared by both speed grades

[files]
synth = "build/cnr_engine/synth.v"
def = "build/cnr_engine/eco.def"
gds = "build/cnr_engine/final.gds"

# The engine is tested where it stands in the top, beside these macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Clock port, driven by the top's clock tree
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

# Port budgets
# The top's side of each crossing gets 45% of the period in every mode, and
# every functional port is registered inside the engine.
[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"

# Unit testbench of the engine, which plays the top's role for both engines
[[extra_bench]]
top = "cnr_engine_tb"
files = ["tb/cnr_engine_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=steady", "+test=late", "+test=stalls +seed=4", "+test=sparse +seed=7", "+test=reset +seed=9"]
