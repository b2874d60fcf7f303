# Flat timing of one mode at one corner

# Link the top with each hardened block as its own netlist
# No LEF is read, because a design linked from LEF loses the blocks'
# instances that read_spef -path needs.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Read each level's parasitics, a block's at every instance of it
proc read_parasitics {} {
    foreach {master spef} $::env(CHECK_BLOCK_SPEFS) {
        foreach instance [get_cells -filter "ref_name == $master" *] {
            puts "flat: parasitics of $master at [get_full_name $instance] from $spef"
            read_spef -path [get_full_name $instance] $spef
        }
    }
    puts "flat: parasitics of $::env(CHECK_TOP) from $::env(CHECK_TOP_SPEF)"
    read_spef $::env(CHECK_TOP_SPEF)
}
read_parasitics

# List the drivers whose nets lack parasitics, with the loads of each
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        puts "flat: annotation $kind $count"
        set section $kind
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
        set pin [get_pins -quiet $driver]
        set loads unknown
        if {[llength $pin] == 1} {
            set loads 0
            foreach net [get_nets -quiet -of_objects $pin] {
                incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            }
        }
        puts "flat: driver $section $driver $loads"
    }
}

# Constrain the top with its tree built
# The port budgets count from the registers' mean clock arrival, so the SDC
# is read behind the parasitics. Here the mean also takes in the engines'
# registers and, as a design linked without LEF has no macros, the
# memories' clock pins, which sign-off leaves out.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set budgets [functional_reference [at_mean_arrival clk]]
puts "flat: budgets from [get_full_name [lindex $budgets 3]]"

# Read the parasitics again
# The timer keeps the reduced nets from the first arrival that the SDC asks
# for, and only a fresh read takes in what the SDC set after it.
read_parasitics

# Check the constraints
puts "flat: checking constraints"
check_setup -verbose
puts "flat: constraints checked"

# Report setup and hold
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4
set out $::env(CHECK_OUT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 > ${out}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 > ${out}_hold.rpt

# Sort the sequential cells by level
set blocks {}
foreach {master spef} $::env(CHECK_BLOCK_SPEFS) {
    foreach instance [get_cells -filter "ref_name == $master" *] {
        lappend blocks [get_full_name $instance]
    }
}
set top_registers {}
set engine_registers {}
set memories {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[get_property $cell is_memory]} {
        lappend memories $cell
    } elseif {[lindex [split $name /] 0] in $blocks} {
        lappend engine_registers $cell
    } else {
        lappend top_registers $cell
    }
}
puts "flat: registers top [llength $top_registers] engines [llength $engine_registers] memories [llength $memories]"

# Report the worst paths of each class
proc report_class {name from to} {
    foreach side {max min} {
        set file $::out.$name.$side
        report_checks -path_delay $side {*}$from {*}$to -group_path_count 5 -format json > $file.json
        report_checks -path_delay $side {*}$from {*}$to -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 > $file.rpt
        puts "flat: class $name $side $file.json"
    }
}
report_class top_to_engine [list -from $top_registers] [list -to $engine_registers]
report_class engine_to_top [list -from $engine_registers] [list -to [concat $top_registers $memories]]
report_class from_memories [list -from $memories] {}
report_class into_memories {} [list -to $memories]
report_class input_ports [list -from [all_inputs -no_clocks]] {}
report_class output_ports {} [list -to [all_outputs]]
puts "flat: done"
