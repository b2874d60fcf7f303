# The top's DRC with the kit's extra rules, run outside CI:
# signoff run signoff/cnr_top_drc.toml --only drc --out build/signoff/cnr_top_drc
include = "signoff/cnr_top.base.toml"
name = "cnr_top"
design = "design.json"

[files]
synth = "build/cnr_top/synth.v"
def = "build/cnr_top/eco.def"
gds = "build/cnr_top/final.gds"

[decks]
extra_rules = true
