# Functional ECO on a routed database

read_db $::env(ECO_START_DB)
source flow/common/kit.tcl
source flow/$level/settings.tcl
source flow/common/figures.tcl
source flow/common/wire_rc.tcl
source flow/common/antenna_repair.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Widen the hold uncertainty at the SRAM clock pins, as the tree stage does
set srams [get_cells -filter "ref_name == $bank_master || ref_name == $table_master" *]
set sram_pins [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"]
set_clock_uncertainty -hold $macro_hold_uncertainty $sram_pins

# Set the routing layers as the routing stage did
set block [ord::get_db_block]
set db [ord::get_db]
set congestion_report $build/reports/eco_congestion.rpt
file delete -force $congestion_report
lassign [split $route_layers -] bottom_layer top_layer
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the start database
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/start.spef
read_spef $build/start.spef
report_stage_figures functional_eco_start

# Note each net's pins, to find the nets that the change touches
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
    }
}

# Make the change in metal on spare cells, or with new cells
# ECO_CHANGE names a change's spare logic (metal-only mode, release 1.4).
# Without it the patch is derived from SYNTH_NETLIST and placed as new
# cells (release 1.1). Each mode leaves the routed database, the pins of
# the changed paths in eco_pins and the router's violation count.
if {[info exists ::env(ECO_CHANGE)]} {
    source flow/common/metal_eco.tcl
} else {
    source flow/common/cell_eco.tcl
}

# Write the database, then time the final wires
write_db $build/eco.odb
write_def $build/eco.def
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_checks -path_delay max -group_path_count 5 > $build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/eco_hold.rpt
report_checks -path_delay max -through $eco_pins -format full_clock_expanded > $build/reports/eco_patch_setup.rpt
report_checks -path_delay min -through $eco_pins -format full_clock_expanded > $build/reports/eco_patch_hold.rpt
if {[info exists eco_register_pins] && [llength $eco_register_pins]} {
    report_checks -path_delay max -to $eco_register_pins -format full_clock_expanded > $build/reports/eco_register_setup.rpt
    report_checks -path_delay min -to $eco_register_pins -format full_clock_expanded > $build/reports/eco_register_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_limits.rpt
report_design_area
report_stage_figures eco [route_overflow $congestion_report] $drc_count
