# Engine settings

# Floorplan
# The outline holds the synthesized cells, with the scan flops swapped in and
# before tie cells and repair (about 740,000 um2), at 70% of its core. The
# core is 1080.00 um by 979.02 um (2250 sites by 259 rows), and the margins
# leave room for the pins and the ends of the Metal5 straps.
set die_width 1100.16
set die_height 1001.70
set core_margin_x 10.08
set core_margin_y 11.34

# Pins
# Ten vertical tracks between pins spread the 178 lane pins over most of the
# north edge, so that the top's wires from the banks need not converge.
set pin_layer_across Metal3
set pin_layer_up Metal4
set pin_spacing 4.8

# Power grid
set rail_width 0.44
set stripe_width 1.6
set stripe_pitch 50.4
set strap_width 4.0
set strap_pitch 52.92

# Placement
set place_density 0.76
set signal_layers Metal2-Metal4
