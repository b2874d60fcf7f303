include = ["signoff/cnr_top.limits.toml", "signoff/cnr_top.base.toml"]
design = "design.json"

# The kit's extra rules are left out, as at a release of over 10,000 cells,
# because on this die they take over an hour. signoff/cnr_top_drc.toml runs
# them outside CI.
[decks]
extra_rules = false

# Constraints of the 130 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/cnr_top.sdc"]
vars = { CNR_GRADE = "130" }

[[mode]]
name = "shift"
sdc = ["constraints/cnr_top.sdc"]
vars = { CNR_GRADE = "130" }

# Engines by their 130 MHz views, each with the power of the engine's own
# 130 MHz run
[[macro]]
name = "cnr_engine"
lef = "build/cnr_engine/views/cnr_engine.lef"
gds = "build/cnr_engine/final.gds"
report = "build/signoff/cnr_engine/report.json"
lib = { slow = "build/cnr_engine/views_130/cnr_engine_slow.lib", typical = "build/cnr_engine/views_130/cnr_engine_typ.lib", fast = "build/cnr_engine/views_130/cnr_engine_fast.lib" }

# Power on the workload, 10% under release 1.2's 120.1 mW
[[goal]]
figure = "power_mw"
max = 108.0

# Energy of one 768-sample block at the workload's block interval
[[goal]]
figure = "energy_per_block_nj"
value = "power_mw * bench_block_cycles * 0.00769"
