# Release 1.4, the metal-only ECO on the routed top of release 1.3
include = "signoff/cnr_top.base.toml"
name = "cnr_top-eco"
design = "build/cnr_top_eco/design.json"

[files]
synth = "build/cnr_top_eco/synth.v"
def = "build/cnr_top_eco/eco.def"
gds = "build/cnr_top_eco/final.gds"

[decks]
extra_rules = false

# Every cell, pin, port and clock sink of release 1.3 stays where it is, and
# the change is made in Metal1 to Metal5 and their vias alone. A listed
# layer must keep every shape, so the layers listed are those that the
# change does not route on.
[frozen]
start = "build/cnr_top/eco.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
