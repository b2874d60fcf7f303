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

# Spare cells
# A cluster sits at the centre of each cell of an 8 by 6 grid over the core
# (135.0 um by 163.2 um), so no point of the core is more than 149 um from
# one, against a limit of 170 um for every register.
set spare_cells {
    sg13g2_inv_1 2 sg13g2_buf_2 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_or2_1 1 sg13g2_a21oi_1 1
    sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_sdfrbpq_1 2
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_cluster_rows 3
set spare_columns 8
set spare_rows 6
set spare_occupied_only 0
set spare_clusters 48
set spare_max_distance 170.0

# Sites kept free beside each cluster for an ECO's buffers
set spare_free_sites 40

# Clock tree
# Leaves drive eight pins at most, as Liberty's fanout limit asks. The skew
# bound keeps the tree builder from trading skew for slack, which would move
# the port registers away from the mean arrival that the port budgets use.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.15
# Setup is repaired to 0.2 ns above zero, because sign-off extracts the slow
# corner with 12% more capacitance than the flow's estimates and rules.
set cts_setup_margin 0.2
set cts_hold_margin 0.05

# Routing
# Signals stay on Metal2 to Metal4, because Metal5 carries the grid straps
# that the top joins from above.
set route_layers $signal_layers
set route_layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
# Global routing may end a few tracks over the reduced capacity on edges
# that still have free tracks, as over the sine tables near the south edge.
# Detailed routing clears such spots, so only a larger overflow stops the
# stage.
set route_overflow_limit 10
set route_end_iteration 64
set antenna_ratio_margin 10
set antenna_rounds 3
set antenna_guard_blocks {}

# Decap
# Decap goes in before global routing, region by region. The core is cut
# into tiles of decap_tile_sites by decap_tile_rows from its lower-left
# corner, and a region is a set of tiles: those whose unit (the one with the
# most registers there) matches, or those that hold a cell of the master
# named. A region's decap is all decap in its tiles and their neighbours.
# decap_need is in pF, and insertion aims decap_margin above it, so that a
# small shift of the region's tiles still meets the need.
set decap_tile_sites 80
set decap_tile_rows 10
set decap_margin 1.10
set decap_spare_halo 10.0
# The butterfly goes first, because its own tiles are the fullest and its
# reach shares free sites with the register file's.
set decap_regions {
    butterfly {unit u_butterfly}
    clock_gates {cell sg13g2_slgcp_1}
    regfile {unit u_regfile}
}
set decap_need {regfile 115.1 butterfly 142.3 clock_gates 127.2}

# Repair of the routed database
# Sign-off extracts the slow corner with 12% more capacitance than the kit's
# nominal rules that the flow uses, which cost a weakly driven path up to
# 0.37 ns, so the repair aims that much above zero.
set eco_setup_margin 0.4
set eco_hold_margin 0.03
