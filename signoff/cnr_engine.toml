include = ["signoff/cnr_engine.limits.toml", "signoff/cnr_engine.base.toml"]
design = "signoff/designs/cnr_engine.json"

# Constraints of the 130 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/cnr_engine.sdc"]
vars = { CNR_GRADE = "130" }

[[mode]]
name = "shift"
sdc = ["constraints/cnr_engine.sdc"]
vars = { CNR_GRADE = "130" }

# Power on the engine's workload, the engine's share of the top's goal
[[goal]]
figure = "power_mw"
max = 40.4
