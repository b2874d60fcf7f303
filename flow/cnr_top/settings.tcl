# Top level settings

# Sizing
#
# The outline is a W x H rectangle with W = 1.4 H and a K x K keep-out at the
# northeast corner, K = W / 5. The core is inset by mx on the west and east,
# my on the south and mt on the north. The utilization at the outline is
#
#   U = (A_top + ENGINES * A_engine + A_sram) / A_core
#   A_core = (W - 2 mx) (H - my - mt) - (K - mx) (K - mt)
#
# so W is the positive root of a W^2 - b W + c = A / U with
# a = 1/1.4 - 1/25, b = my + mt + 2 mx / 1.4 - (mx + mt) / 5 and
# c = 2 mx (my + mt) - mx mt.
# The cell areas are the placed standard-cell areas of each level (logic,
# scan flops, ties and repair buffers, no filler), because the placed design
# is what the utilization is held to. They come from the trial placement in
# the runs table and are fixed at RTL freeze. The floorplan prints the areas
# that it measures in the netlists beside them.
set engine_count 2
set cell_area_top 321000.0
set cell_area_engine 780430.0
set cell_area_source "trial placement"
set target_utilization 0.62
set aspect_ratio 1.4
set keepout_fraction 0.2
set core_margin_x 8.16
set core_margin_y 7.56
set core_margin_top 3.78
set site_width 0.48
set row_height 3.78

# SRAM macros, as their datasheets give them
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_width 685.49
set bank_height 219.77
set bank_count 8
set table_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_width 784.48
set table_height 118.78
set sram_area [expr {$bank_count * $bank_width * $bank_height + $table_width * $table_height}]

# Outline
proc outline_width {cell_area} {
    global aspect_ratio keepout_fraction core_margin_x core_margin_y core_margin_top target_utilization
    set a [expr {1.0 / $aspect_ratio - $keepout_fraction * $keepout_fraction}]
    set b [expr {$core_margin_y + $core_margin_top + 2.0 * $core_margin_x / $aspect_ratio \
        - ($core_margin_x + $core_margin_top) * $keepout_fraction}]
    set c [expr {2.0 * $core_margin_x * ($core_margin_y + $core_margin_top) - $core_margin_x * $core_margin_top \
        - $cell_area / $target_utilization}]
    expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}
}
set cell_area_total [expr {$cell_area_top + $engine_count * $cell_area_engine + $sram_area}]
set die_width_exact [outline_width $cell_area_total]

# Round the core to whole sites and rows, so the die is a few tenths of a
# micron off the exact root.
set core_sites [expr {int(round(($die_width_exact - 2.0 * $core_margin_x) / $site_width))}]
set core_rows [expr {int(round(($die_width_exact / $aspect_ratio - $core_margin_y - $core_margin_top) / $row_height))}]
set die_width [expr {$core_sites * $site_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_rows * $row_height + $core_margin_y + $core_margin_top}]
set keepout_size [expr {$keepout_fraction * $die_width}]
set core_area [expr {($die_width - 2.0 * $core_margin_x) * ($die_height - $core_margin_y - $core_margin_top) \
    - ($keepout_size - $core_margin_x) * ($keepout_size - $core_margin_top)}]
set outline_utilization [expr {$cell_area_total / $core_area}]

# Bank band
#
# Pairs of banks face each other across a channel that holds the read-data
# registers and routes about 180 signals south. The channels take the width
# that the banks and the gaps behind them leave, and must not fall below
# bank_channel_min, the room for those signals on Metal2 and Metal4 at half
# use.
set bank_back_gap 10.0
set bank_keepout_gap 10.0
set bank_channel_min 100.0

# Engines and phase table
#
# The engines stand south_strip above the core's south edge, and the bank
# switch takes the strip between them and the band. The phase table stands
# between the engines with table_pin_gap on its pin side for the read-data
# registers and table_back_gap on the other for the wires to the second
# engine. The input port and dechirp get west_strip_share of the width that
# is left, and the output unit the rest, in proportion to their cells.
set engine_master cnr_engine
set south_strip 30.24
set table_pin_gap 100.0
set table_back_gap 40.0
set west_units {u_input_port u_dechirp}
set east_units {u_output_unit}
set west_strip_share 0.75
# The west strip is held at release 1.2's width (0.65 of the room, from that
# release's cells), because the TopMetal1 stripes, and with them the supply
# pins on the north edge, follow the engines and the table.
set west_strip_fixed 193.44
set macro_halo 10.0
set row_min_width 40.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_groups {
    west {s_axis_*}
    east {m_axis_*}
    south {clk rst_n scan_*}
}

# Routing layers
set signal_layer_bottom Metal2
set signal_layer_top Metal5

# Power grid
#
# TopMetal1 stripes carry the supply south from the north edge. Every
# macro's Metal4 supply pins need a stripe of their net within the span
# that all of the pin's shapes share, so the stripe positions are taken from
# the placed macros and then filled out to stripe_pitch_max.
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.0
set strap_row_step 4
set stripe_layer TopMetal1
set stripe_width 10.0
set stripe_spacing_min 6.0
set stripe_pitch_max 26.0
set rail_via_columns 2
set supply_pin_length 10.0

# Placement
set place_density 0.60

# Read-data registers
# Each register that an SRAM output drives stands on the free site nearest
# that pin, and no farther from it than this (Manhattan, pin to pin), the
# bound of the 150 MHz read (Baryte-CNR specification, 150 MHz grade).
set read_register_max_distance 45.0

# Spare cells
# A 12 by 8 grid over the core gives cells of 229.8 um by 246.2 um. Only
# cells that hold registers of the top get a cluster, and a cluster whose
# centre lies on a macro, the keep-out, a halo or a hard blockage goes to
# the free point nearest to the registers of its cell. The cluster count is
# the one that this placement gives, and placement stops if it changes.
set spare_cells {
    sg13g2_inv_1 2 sg13g2_buf_2 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_or2_1 1 sg13g2_a21oi_1 1
    sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_sdfrbpq_1 2
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_cluster_rows 3
set spare_columns 12
set spare_rows 8
set spare_occupied_only 1
set spare_clusters 38
set spare_max_distance 260.0

# Sites kept free beside each cluster for an ECO's buffers
set spare_free_sites 40

# Clock
#
# The nine macros are clocked from an early branch of the tree, about
# macro_clock_advance ahead of the registers around them, because the banks'
# 6.62 ns clock-to-output leaves no room in the period otherwise. Until the
# tree is built, placement models this with a latency on the macro clock
# pins. The tree step takes these pins off clk, builds the register tree,
# and then drives them from a branch of their own off the root whose
# latency is the registers' mean less macro_clock_advance.
set macro_clock_advance 1.5
set macro_clock_pins {A_CLK B_CLK}

# Clock tree
#
# Leaves drive eight pins at most, as Liberty's fanout limit asks, and the
# skew bound keeps the port registers near the mean arrival that the port
# budgets count from. The tree builder balances the engines' clock pins by
# the insertion delay in their timing views.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.15
# Setup is repaired to 0.2 ns above zero, because sign-off extracts the slow
# corner with 12% more capacitance than the flow's estimates and rules.
set cts_setup_margin 0.2
set cts_hold_margin 0.05

# SRAM clock branch
#
# The SRAM clock pins get a tree of their own from a buffer on the clock
# port's net, built after the register tree. Buffers of macro_clock_step_cell
# are then added at the head of whichever branch is ahead until the SRAMs'
# mean arrival is macro_clock_advance before the registers' at the slow
# corner, within macro_clock_tolerance. The register tree is the one that
# waits here, because the SRAM branch alone (about 0.8 ns) takes longer than
# the register tree (about 1.8 ns) less the advance.
set macro_clock_root_cell sg13g2_buf_16
set macro_clock_step_cell sg13g2_buf_4
set macro_clock_tolerance 0.06
set macro_clock_max_steps 30

# The SRAMs' inputs are repaired against a hold uncertainty of 0.10 ns, the
# constraints' 0.05 ns and 0.05 ns more, so that they keep about 0.1 ns of
# hold margin with the repair's own.
set macro_hold_uncertainty 0.10

# Routing
#
# Signals use Metal2 to Metal5 and leave TopMetal1 to the grid. Diodes guard
# the nets into and out of the engines, whose abstract carries no antenna
# figures.
set route_layers $signal_layer_bottom-$signal_layer_top
# Metal2 is held back for the cells' pin access, but less than in the
# engine, whose rows are 80% full against the top's 24%. At 0.65 the wires
# that turn round engine 0's north-west corner from the west strip took the
# global route 14 tracks over at 150 MHz.
set route_layer_adjustments {Metal2 0.5 Metal3 0.15 Metal4 0.15 Metal5 0.15}
# A few tracks over the reduced Metal2 capacity on edges that still have
# free tracks, as in the west strip, route clean in detail, so only a larger
# overflow stops the stage.
set route_overflow_limit 10
set route_end_iteration 64
# Detailed routing lengthened one SRAM address net past the limit (ratio 222
# against 200) after a repair at a 10% margin, so the top repairs at 30%, on
# the global routes and again on the detailed wires.
set antenna_ratio_margin 30
set antenna_rounds 3
set antenna_guard_blocks [list $engine_master]
# Run T22 found one SRAM address net at ratio 270 on Metal2 under its pin,
# which the flow's check does not count, so every SRAM input that logic
# drives gets a diode too.
set antenna_guard_inputs [list $bank_master $table_master]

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
set decap_regions {
    logic {unit *}
    clock_gates {cell sg13g2_slgcp_1}
}
set decap_need {logic 255.2 clock_gates 70.1}

# Repair of the routed database
# Sign-off extracts the slow corner with 12% more capacitance than the flow's
# nominal rules, so the repair aims 0.4 ns above zero, as in the engine.
set eco_setup_margin 0.4
set eco_hold_margin 0.03
