# Clock tree

read_db $::env(BUILD_DIR)/place.odb
source flow/common/kit.tcl
source flow/$level/settings.tcl
source flow/common/figures.tcl
source flow/common/wire_rc.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# They are hung on an early branch once the register tree stands, so that
# the tree builder does not balance them against the registers.
set early_clock_pins {}
if {[info exists macro_clock_pins]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [list $bank_master $table_master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
                lappend early_clock_pins $iterm
                $iterm disconnect
            }
        }
    }
    puts "cts: [llength $early_clock_pins] SRAM clock pins taken off the tree"
}

# Build the register tree
# Liberty's fanout limit of 8 binds the clock nets too, so no leaf buffer
# drives more than eight pins.
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Hang the SRAMs on their early branch
if {[llength $early_clock_pins]} {
    source flow/common/macro_clock.tcl
}

# Read the constraints again with the tree built
# The port budgets now count from the registers' mean clock arrival.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[llength $early_clock_pins]} {
    set_clock_uncertainty -hold $macro_hold_uncertainty $sram_pins
}
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_stage_figures cts_tree

# Repair slew and load, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# Join the supply pins of the new cells
global_connect

# Report
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_skew -hold >> $build/reports/cts_skew.rpt
report_clock_latency >> $build/reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_limits.rpt
report_design_area
report_stage_figures cts

write_db $build/cts.odb
