# Routing

read_db $::env(BUILD_DIR)/cts.odb
source flow/common/kit.tcl
source flow/$level/settings.tcl
source flow/common/figures.tcl
source flow/common/wire_rc.tcl
source flow/common/antenna_repair.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Set the routing layers and their global capacity
# Metal2 carries the pin access of every cell, so most of its capacity is
# held back for that.
lassign [split $route_layers -] bottom_layer top_layer
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Guard the nets that cross block edges
source flow/common/antenna_guard.tcl
detailed_placement
check_placement
global_connect

# Free the sites reserved beside the spare clusters
# Decap keeps out of each cluster's window, so the sites stay free for an
# ECO.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[odb::dbIntProperty_find $blockage spare_reserve] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "route: $released spare reservations released"

# Place decap by region
# Decap goes in ahead of the router, which then keeps its wires clear of the
# cells' Metal1. Decap placed into the gaps after routing breaks M1.b.
source flow/common/decap.tcl
global_connect
check_placement

# Route globally and stop on overflow
# A detailed route over an overflowing global route does not converge, so
# the congestion report is kept and the stage ends here.
set congestion_report $build/reports/route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set overflow [route_overflow $congestion_report]
puts "route: global route overflow $overflow"
if {$overflow > $route_overflow_limit} {
    report_stage_figures global_route $overflow
    error "route: global routing overflows by $overflow tracks, see $congestion_report"
}
estimate_parasitics -global_routing
report_stage_figures global_route $overflow

# Repair antennas on the global routes
state_pin_gate_areas
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_antennas -report_file $build/reports/route_antenna_global.rpt

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set drc_count [drt::detailed_route_num_drvs]
puts "route: $drc_count router violations"

# Repair antennas on the detailed wires
repair_routed_antennas $build/reports/route_drc.rpt
set drc_count [drt::detailed_route_num_drvs]
check_antennas -report_file $build/reports/route_antenna.rpt

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Extract the wires and report
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route.spef
read_spef $build/route.spef
report_checks -path_delay max -group_path_count 5 > $build/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_limits.rpt
report_clock_skew > $build/reports/route_skew.rpt
report_design_area
report_stage_figures route $overflow $drc_count

write_db $build/route.odb
write_def $build/route.def
