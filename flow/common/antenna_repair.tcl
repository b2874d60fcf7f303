# Antenna repair on routed wires

# The detailed wires run longer than the global routes, and sign-off counts
# the lower metal of an SRAM pin whose gate area the LEF gives on a higher
# layer, which the flow's own check leaves out. Nets within the margin of
# the limit therefore get a diode after detailed routing too, and are
# routed again, for a few rounds at most.
proc repair_routed_antennas {drc_report} {
    global antenna_diode antenna_ratio_margin antenna_rounds route_end_iteration bottom_layer top_layer
    set block [ord::get_db_block]
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set cells_before [llength [$block getInsts]]
        repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
        set diodes [expr {[llength [$block getInsts]] - $cells_before}]
        puts "antenna: round $round added $diodes diodes"
        if {$diodes == 0} {
            return
        }
        detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    }
}
