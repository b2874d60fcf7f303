include = ["signoff/cnr_top_150.limits.toml", "signoff/cnr_top.base.toml"]
design = "signoff/designs/cnr_top_150.json"

# The kit's extra rules are left out, as at 130 MHz. The layout is the same,
# and signoff/cnr_top_drc.toml runs them outside CI.
[decks]
extra_rules = false

# Constraints of the 150 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/cnr_top.sdc"]
vars = { CNR_GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/cnr_top.sdc"]
vars = { CNR_GRADE = "150" }

# Engines by their 150 MHz views, each with the power of the engine's own
# 150 MHz run
[[macro]]
name = "cnr_engine"
lef = "build/cnr_engine/views/cnr_engine.lef"
gds = "build/cnr_engine/final.gds"
report = "build/signoff/cnr_engine_150/report.json"
lib = { slow = "build/cnr_engine/views/cnr_engine_slow.lib", typical = "build/cnr_engine/views/cnr_engine_typ.lib", fast = "build/cnr_engine/views/cnr_engine_fast.lib" }

# Energy of one 768-sample block at the workload's block interval
[[goal]]
figure = "energy_per_block_nj"
value = "power_mw * bench_block_cycles * 0.006666"
