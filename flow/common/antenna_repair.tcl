# Antenna repair on routed wires

# The detailed wires run longer than the global routes, so nets within the
# margin of the limit get a diode after detailed routing too, and are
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

# Give each macro input its gate area on its own pin layer
# The SRAMs' LEF states the gate area of an input on Metal3 alone, so the
# router's check counts no ratio on the Metal2 of the pin, which sign-off
# counts. Run T34 had a Metal2 wire of 370 um on an address pin at ratio
# 372 that only sign-off saw. The same area is added on each layer that
# the pin's shapes stand on, in this database's copy of the macro.
proc state_pin_gate_areas {} {
    set added 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock]} {
                continue
            }
            foreach mterm [$master getMTerms] {
                set model [$mterm getDefaultAntennaModel]
                if {[$mterm getIoType] ne "INPUT" || $model eq "NULL"} {
                    continue
                }
                set entries [$model getGateArea]
                if {![llength $entries]} {
                    continue
                }
                set stated [lmap entry $entries {lindex $entry 1}]
                set area [lindex $entries 0 0]
                set layers {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL" && $layer ni $stated && $layer ni $layers} {
                            lappend layers $layer
                        }
                    }
                }
                foreach layer $layers {
                    $model addGateAreaEntry $area $layer
                    incr added
                }
            }
        }
    }
    puts "antenna: gate area stated on the pin layer of $added macro inputs"
}
