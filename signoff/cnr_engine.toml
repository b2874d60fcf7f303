include = "signoff/cnr_engine.limits.toml"
design = "$engine_design"

# The patched copy of release 1.4 has its own design file
# (-D engine_design=build/cnr_top_eco/cnr_engine.json), so that the engine's
# mutants can be drawn against that copy's testbench and cases.
[vars]
engine_design = "signoff/designs/cnr_engine.json"

[files]
synth = "build/cnr_engine/synth.v"
def = "build/cnr_engine/eco.def"
gds = "build/cnr_engine/final.gds"

# The engine is tested where it stands in the top, beside these macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cnr_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cnr_engine.sdc"]

# Power on the engine's workload, the engine's share of the top's goal
[[goal]]
figure = "power_mw"
max = 40.4

# Clock port, driven by the top's clock tree
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

# Port budgets
# The top's side of each crossing gets 45% of the period, and every
# functional port is registered inside the engine.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.46]
output_ns = [0.0, 3.46]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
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
