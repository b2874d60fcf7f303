include = ["signoff/cnr_engine_150.limits.toml", "signoff/cnr_engine.base.toml"]
design = "signoff/designs/cnr_engine_150.json"

# Constraints of the 150 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/cnr_engine.sdc"]
vars = { CNR_GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/cnr_engine.sdc"]
vars = { CNR_GRADE = "150" }

# Power on the engine's workload, the engine's share of the top's goal at
# 130 MHz scaled to 150 MHz
[[goal]]
figure = "power_mw"
max = 46.6
