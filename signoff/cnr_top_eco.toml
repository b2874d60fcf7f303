# Release 1.1, the functional ECO on the routed top of release 1.0
include = "signoff/cnr_top.base.toml"
name = "cnr_top-eco"
design = "build/cnr_top_eco/design.json"

[files]
synth = "build/cnr_top_eco/synth.v"
def = "build/cnr_top_eco/eco.def"
gds = "build/cnr_top_eco/final.gds"

[decks]
extra_rules = false

# Ports, pins, outline, clock tree and every placed cell of release 1.0 stay
# as they are. The patch replaces the gate that formed the old next state of
# u_input_port.rotator_enable, which reset it to 1, with two new cells.
[frozen]
start = "build/cnr_top/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_21942_"]
reason = "_21942_ (sg13g2_a21o_1) ORed the reset into the next state of u_input_port.rotator_enable; the ECO's a22oi and inverter replace it and clear the register at reset"

# A change of a few gates
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

# Slack within 20 ps of release 1.0 (run T9: setup 1.160 ns, hold 0.043 ns)
[[goal]]
figure = "setup_slack_ns"
min = 1.140

[[goal]]
figure = "hold_slack_ns"
min = 0.023
