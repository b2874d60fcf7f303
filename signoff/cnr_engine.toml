include = "signoff/cnr_engine.limits.toml"
design = "signoff/designs/cnr_engine.json"

[files]
synth = "build/cnr_engine/synth.v"
def = "build/cnr_engine/place.def"

[[mode]]
name = "func"
sdc = ["constraints/cnr_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cnr_engine.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"
