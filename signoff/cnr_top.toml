include = "signoff/cnr_top.limits.toml"
design = "design.json"

[files]
synth = "build/cnr_top/synth.v"
def = "build/cnr_top/place.def"

[[mode]]
name = "func"
sdc = ["constraints/cnr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cnr_top.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "cnr_engine"
lef = "build/cnr_engine/views/cnr_engine.lef"
lib = { slow = "build/cnr_engine/views/cnr_engine_slow.lib", fast = "build/cnr_engine/views/cnr_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"
