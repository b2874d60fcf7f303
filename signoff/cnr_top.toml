include = "signoff/cnr_top.base.toml"
design = "design.json"

[files]
synth = "build/cnr_top/synth.v"
def = "build/cnr_top/eco.def"
gds = "build/cnr_top/final.gds"

# The kit's extra rules are left out, as at a release of over 10,000 cells,
# because on this die they take over an hour. signoff/cnr_top_drc.toml runs
# them outside CI.
[decks]
extra_rules = false
