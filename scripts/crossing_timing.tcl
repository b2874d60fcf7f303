# Timing of the crossings into and out of the blocks

# Link the top with each block as its netlist or as its Liberty view
# No LEF is read, because a design linked from LEF loses the blocks'
# instances that read_spef -path needs.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)
set master $::env(CHECK_BLOCK)
set blocks [get_cells -filter "ref_name == $master" *]
set flat [expr {[llength $::env(CHECK_BLOCK_SPEFS)] > 0}]

# Stop where a block was linked as an empty box
if {![llength $blocks]} {
    error "crossing_timing: the top has no instance of $master"
}
foreach instance $blocks {
    if {$flat != [get_property $instance is_hierarchical]} {
        error "crossing_timing: [get_full_name $instance] is linked neither to a view nor to a netlist"
    }
}
if {!$flat && ![llength [get_lib_cells -quiet */$master]]} {
    error "crossing_timing: no Liberty view of $master was read"
}
puts "crossing: [expr {$flat ? {flat} : {hierarchical}}] blocks [llength $blocks]"

# Read each level's parasitics, a block's at every instance of it
proc read_parasitics {} {
    foreach spef $::env(CHECK_BLOCK_SPEFS) {
        foreach instance $::blocks {
            puts "crossing: parasitics of $::master at [get_full_name $instance] from $spef"
            read_spef -path [get_full_name $instance] $spef
        }
    }
    puts "crossing: parasitics of $::env(CHECK_TOP) from $::env(CHECK_TOP_SPEF)"
    read_spef $::env(CHECK_TOP_SPEF)
}
read_parasitics

# Count the drivers that reach a load without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
        foreach net [get_nets -quiet -of_objects [get_pins -quiet $driver]] {
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                incr bare
            }
        }
    }
}
puts "crossing: drivers without parasitics $bare"

# Count the port budgets from a named register
# The flat mean clock arrival also takes in the engines' registers, which
# moves every port budget. Given a register, the session redefines the
# sign-off command's at_mean_arrival each time the SDC sources a file, so that the
# budgets count from that register as in the hierarchical session.
if {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE) ne ""} {
    proc use_reference {args} {
        proc ::at_mean_arrival {clock} {
            list -clock $clock -reference_pin [get_pins $::env(CHECK_REFERENCE)]
        }
    }
    trace add execution source leave use_reference
}

# Constrain the top with its tree built
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set budgets [functional_reference [at_mean_arrival clk]]
puts "crossing: budgets from [get_full_name [lindex $budgets 3]]"
puts "crossing: mean clock arrival [mean_clock_arrival clk]"

# Read the parasitics again
# The timer keeps the reduced nets from the first arrival that the SDC asks
# for, and only a fresh read takes in what the SDC set after it.
read_parasitics

# Find the leaf pins that stand for each block pin
# A view's pin is a leaf pin. In a netlist, every path through an input
# passes the leaf loads of the block's inner net, and every path through an
# output passes the leaf loads of the net outside, so the worst of their
# slacks is the pin's.
proc leaf_loads {net} {
    set found {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
            lappend found {*}[leaf_loads [get_nets [get_full_name $load]]]
        } else {
            lappend found $load
        }
    }
    return $found
}
proc leaf_pins {pin direction} {
    if {!$::flat} {
        return [list $pin]
    }
    if {$direction eq "input"} {
        return [leaf_loads [get_nets [get_full_name $pin]]]
    }
    set net [get_nets -of_objects $pin]
    return [concat [leaf_loads $net] [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

# Note the worst slack through each block pin but the clock
proc worst {pins side} {
    set slack ""
    foreach pin $pins {
        set value [get_property $pin slack_$side]
        if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    return [expr {$slack eq "" ? "none" : $slack}]
}
set crossing_pins {input {} output {}}
foreach instance $blocks {
    foreach pin [get_pins -of_objects $instance] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            continue
        }
        set leaves [leaf_pins $pin $direction]
        if {1 in [lmap leaf $leaves {sta::is_clock $leaf}]} {
            continue
        }
        if {![llength $leaves]} {
            puts "crossing: pin $direction [get_full_name $pin] none none"
            continue
        }
        dict lappend crossing_pins $direction $pin
        puts "crossing: pin $direction [get_full_name $pin] [worst $leaves max] [worst $leaves min]"
    }
}

# Report the worst path of each direction and side
set out $::env(CHECK_OUT)
foreach {direction name} {input into output out_of} {
    set pins [dict get $crossing_pins $direction]
    set through [expr {$flat || $direction eq "output" ? "-through" : "-to"}]
    foreach side {max min} {
        set file $out.$name.$side
        report_checks -path_delay $side $through $pins -group_path_count 1 -format json > $file.json
        report_checks -path_delay $side $through $pins -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 > $file.rpt
        puts "crossing: worst $name $side $file.json"
    }
}
puts "crossing: done"
