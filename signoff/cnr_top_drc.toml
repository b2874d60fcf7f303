# The top's DRC with the kit's extra rules, run outside CI:
# signoff run signoff/cnr_top_drc.toml --only drc --out build/signoff/cnr_top_drc
# The layout serves both grades, so the 130 MHz constraints stand here.
include = ["signoff/cnr_top.limits.toml", "signoff/cnr_top.base.toml"]
name = "cnr_top"
design = "design.json"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/cnr_top.sdc"]
vars = { CNR_GRADE = "130" }

[[mode]]
name = "shift"
sdc = ["constraints/cnr_top.sdc"]
vars = { CNR_GRADE = "130" }

[[macro]]
name = "cnr_engine"
lef = "build/cnr_engine/views/cnr_engine.lef"
gds = "build/cnr_engine/final.gds"
report = "build/signoff/cnr_engine/report.json"
lib = { slow = "build/cnr_engine/views_130/cnr_engine_slow.lib", typical = "build/cnr_engine/views_130/cnr_engine_typ.lib", fast = "build/cnr_engine/views_130/cnr_engine_fast.lib" }
