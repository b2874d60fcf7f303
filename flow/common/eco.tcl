# Repair of the routed database

read_db $::env(BUILD_DIR)/route.odb
source flow/common/kit.tcl
source flow/$level/settings.tcl
source flow/common/figures.tcl
source flow/common/wire_rc.tcl
source flow/common/antenna_repair.tcl
source flow/common/decap_cells.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Widen the hold uncertainty at the SRAM clock pins, as the tree stage does
if {[info exists macro_hold_uncertainty]} {
    set srams [get_cells -filter "ref_name == $bank_master || ref_name == $table_master" *]
    set sram_pins [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"]
    set_clock_uncertainty -hold $macro_hold_uncertainty $sram_pins
}

# Set the routing layers as the routing stage did
set block [ord::get_db_block]
set congestion_report $build/reports/route_congestion.rpt
lassign [split $route_layers -] bottom_layer top_layer
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Note the place of every decap cell
proc decap_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::decap_capacitance [[$inst getMaster] getName]]} {
            lappend places [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    lsort $places
}
set decap_before [decap_places]
puts "eco: [llength $decap_before] decap cells"

# Time the routed wires at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage_figures eco_start
set setup_misses 0
set hold_misses 0
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < $eco_setup_margin * 1e-9} {
        incr setup_misses
    }
    if {[sta::worst_slack_scene $scene min] < 0.0} {
        incr hold_misses
    }
}
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "eco: corners that miss setup $setup_misses, hold $hold_misses, limit violations $limit_misses"

if {$setup_misses || $hold_misses || $limit_misses} {
    # Note each net's pins, with the cell, place and orientation of each
    proc net_pins {net} {
        lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]
        }]
    }
    set before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before [$net getName] [net_pins $net]
        }
    }

    # Take out the filler and keep the decap
    # remove_fillers would take every spacer cell that is not LOCKED, and the
    # kit's decap cells are spacers too, so only the fill masters go.
    set fillers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            odb::dbInst_destroy $inst
            incr fillers
        }
    }
    puts "eco: $fillers fill cells removed"

    # Repair inside an incremental global route
    global_route -start_incremental
    if {$limit_misses} {
        repair_design
    }
    if {$setup_misses} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$hold_misses} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement

    # Take the wires off every net whose pins were added, removed, moved or resized
    set touched 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [net_pins $net])} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco: $touched nets to route again"
    set congestion_report $build/reports/eco_congestion.rpt
    file delete -force $congestion_report
    global_route -end_incremental -congestion_report_file $congestion_report

    # Route the changed nets and fill again
    detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    repair_routed_antennas $build/reports/eco_drc.rpt
    filler_placement $fill_cells
    global_connect
    check_placement
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/eco.spef
    read_spef $build/eco.spef
} else {
    puts "eco: nothing to repair"
}

# Stop if a decap cell was moved, removed or added
if {[decap_places] ne $decap_before} {
    error "eco: the decap cells differ from those of the routed database"
}

# Count the router's violations on the final wires
drt::check_drc -output_file $build/reports/eco_drc_check.rpt
set drc_count [drc_marker_count $build/reports/eco_drc_check.rpt]
check_antennas -report_file $build/reports/eco_antenna.rpt

# Report
report_checks -path_delay max -group_path_count 5 > $build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_limits.rpt
report_clock_skew > $build/reports/eco_skew.rpt
report_design_area
report_stage_figures eco [route_overflow $congestion_report] $drc_count

write_db $build/eco.odb
write_def $build/eco.def
