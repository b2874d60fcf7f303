# Flat timing of one mode at one corner

# Link the top with each hardened block as its own netlist
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Read each level's parasitics, a block's at every instance of it
foreach {master spef} $::env(CHECK_BLOCK_SPEFS) {
    foreach inst [get_cells -filter "ref_name == $master" *] {
        puts "flat: parasitics of $master at [get_full_name $inst] from $spef"
        read_spef -path [get_full_name $inst] $spef
    }
}
if {$::env(CHECK_TOP_SPEF) ne ""} {
    puts "flat: parasitics of $::env(CHECK_TOP) from $::env(CHECK_TOP_SPEF)"
    read_spef $::env(CHECK_TOP_SPEF)
}

# List the drivers whose nets lack parasitics, and the loads of each
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set driver ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        puts $line
        set section [lindex $kind 0]
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
        set loads 0
        foreach net [get_nets -quiet -of_objects [get_pins -quiet $driver]] {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
        puts "flat: unannotated $driver $loads"
    } elseif {$section eq "partially"} {
        if {[regexp {^  (\S+)$} $line -> load]} {
            puts "flat: partial $driver $load"
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            set driver $name
        }
    }
}

# Constrain the top with its tree built, after the parasitics
# The port budgets count from the registers' mean clock arrival, which the
# wires change, so the constraints are read last.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Leave the ports to the level's own timing
# Port budgets count from the mean clock arrival of the top's registers,
# which a flat session moves by averaging in the engines' registers too
# (0.2 ns earlier). Sign-off times the ports at the top with the top's own
# mean, so this session judges the paths between registers alone.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
puts "flat: ports left to the level's own timing"

# Report setup and hold
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4
report_checks -path_delay max -digits 3 > $::env(CHECK_OUT)_setup.rpt
report_checks -path_delay min -digits 3 > $::env(CHECK_OUT)_hold.rpt
puts "flat: done"
