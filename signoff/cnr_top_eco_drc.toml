# The DRC of release 1.4's top with the kit's extra rules, run outside CI:
# signoff run signoff/cnr_top_eco_drc.toml --only drc --out build/signoff/cnr_top_eco_drc
include = "signoff/cnr_top.base.toml"
name = "cnr_top-eco"
design = "build/cnr_top_eco/design.json"

[files]
synth = "build/cnr_top_eco/synth.v"
def = "build/cnr_top_eco/eco.def"
gds = "build/cnr_top_eco/final.gds"

[decks]
extra_rules = true
