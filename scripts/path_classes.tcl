# Worst paths by class

# Classes of each level
# A side of a class lists kinds and patterns, and takes every object of a
# kind whose full name matches its pattern (a Tcl regular expression):
# register (flip-flops), gate (clock gates, ending at their enable pin),
# macro (hard macros) and port (inputs on the from side, outputs on the to
# side). An empty side takes every path.
set classes {
    cnr_engine {
        regfile_read {
            from {register {^u_regfile\.g_bank\[\d+\]\.g_entry\[\d+\]\.entry_value}}
            to {register {^u_butterfly\.operand_data}}
        }
        butterfly {
            from {register {^u_butterfly\.}}
            to {register {^u_butterfly\.}}
        }
        coefficient {
            from {register {^u_coefficient\.}}
            to {register {^u_butterfly\.}}
        }
        generator {
            from {register {^u_coefficient\.}}
            to {register {^u_coefficient\.}}
        }
        write_back {
            from {register {^u_butterfly\.}}
            to {register {^u_regfile\.} gate {^u_regfile\.}}
        }
        clock_gate {
            from {}
            to {gate {.}}
        }
        load_lane {
            from {register {^load_return_}}
            to {register {^u_regfile\.} gate {^u_regfile\.}}
        }
        store_lane {
            from {}
            to {register {^store_data\[}}
        }
    }
    cnr_top {
        sram_read {
            from {macro {\.u_macro$}}
            to {register {.}}
        }
        sram_write {
            from {}
            to {macro {\.u_macro$}}
        }
        top_to_engine {
            from {}
            to {macro {^engines\[\d+\]\.u_engine$}}
        }
        engine_to_top {
            from {macro {^engines\[\d+\]\.u_engine$}}
            to {}
        }
        stream_in {
            from {port {^(s|m)_axis_}}
            to {}
        }
        stream_out {
            from {}
            to {port {^(s|m)_axis_}}
        }
        dechirp {
            from {register {^u_dechirp\.}}
            to {register {^u_dechirp\.}}
        }
    }
}

# Cells and pins by role
set clock_gate_cells {sg13g2_slgcp_*}
set clock_gate_enable GATE
set scan_inputs {SCD scan_in*}
set scan_outputs {scan_out*}

# Read the layout
read_db $::env(CHECK_DB)
source flow/common/kit.tcl
set count 3
if {[info exists ::env(CHECK_COUNT)] && $::env(CHECK_COUNT) ne ""} {
    set count $::env(CHECK_COUNT)
}
set out $build/reports/path_classes
file mkdir $out
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
}
puts "paths: $level from $::env(CHECK_DB), parasitics [expr {$spef eq {} ? {none} : $spef}]"
if {![dict exists $classes $level]} {
    puts "PATH CLASSES $level FAIL: no classes for this level"
    exit 1
}

# Read the parasitics, or estimate them on a placed layout
# The SDC counts the port budgets from the mean clock arrival, so the
# parasitics go in ahead of it and again behind it, as the timer keeps
# the nets that it reduced before the SDC.
set ::clock_tree_built 1
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {$spef eq "" && $clock_net ne "NULL" && [$clock_net getWire] ne "NULL"} {
    puts "PATH CLASSES $level FAIL: the layout is routed but no parasitics were named"
    exit 1
}
if {$spef ne ""} {
    read_spef $spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "paths: no parasitics, wires estimated from placement"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set clock [get_clocks clk]
set period [get_property $clock period]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "layout"}]
puts [format "paths: clock clk %.3f ns, mode %s, corner %s, %d worst endpoints a class" $period $mode $corners $count]
report_worst_slack -max -digits 4
report_tns -max -digits 4

# Count the drivers that reach a load without parasitics
# A SPEF of another layout leaves most nets bare, so any such driver stops
# the run. Unconnected macro outputs drive nothing and are not counted.
if {$spef ne ""} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> driver]} {
            continue
        }
        set pin [get_pins -quiet $driver]
        if {![llength $pin]} {
            lappend bare $driver
            continue
        }
        set net [$pin net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend bare $driver
        }
    }
    puts "paths: drivers with loads but no parasitics [llength $bare]"
    if {[llength $bare]} {
        puts "paths: for example [lrange $bare 0 4]"
        puts "PATH CLASSES $level FAIL: $spef does not cover the layout"
        exit 1
    }
}

# Sort the cells into registers, clock gates and macros
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
set registers {}
foreach cell [all_registers -cells] {
    if {![dict exists $macro_masters [get_property $cell ref_name]]} {
        lappend registers $cell
    }
}
set gates [get_cells -quiet -filter "ref_name =~ $clock_gate_cells" *]
set macros {}
foreach master [dict keys $macro_masters] {
    lappend macros {*}[get_cells -filter "ref_name == $master" *]
}
puts "paths: registers [llength $registers], clock gates [llength $gates], macros [llength $macros]"

# Leave the scan shift paths out
# A scan flop keeps its setup check at SCD with scan_en held low, so the
# chains would otherwise join every class of registers that they link. The
# exceptions live in this session only, and sign-off still times the chains.
set scan_ends {}
foreach name $scan_inputs {
    lappend scan_ends {*}[get_pins -quiet -of_objects [concat $registers $macros] -filter "lib_pin_name =~ $name"]
}
set scan_starts {}
foreach name $scan_outputs {
    lappend scan_starts {*}[get_pins -quiet -of_objects $macros -filter "lib_pin_name =~ $name"]
}
if {[llength $scan_ends]} {
    set_false_path -to $scan_ends
}
if {[llength $scan_starts]} {
    set_false_path -through $scan_starts
}
puts "paths: scan pins left out, [llength $scan_ends] inputs and [llength $scan_starts] macro outputs"

# Collect the objects of one side of a class
proc side_objects {spec side} {
    set found {}
    foreach {kind pattern} $spec {
        switch -- $kind {
            register {
                set pool $::registers
            }
            gate {
                set pool $::gates
            }
            macro {
                set pool $::macros
            }
            port {
                set pool [expr {$side eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
            }
            default {
                error "path_classes: unknown kind $kind"
            }
        }
        foreach object $pool {
            if {[regexp -- $pattern [get_full_name $object]]} {
                if {$kind eq "gate"} {
                    lappend found {*}[get_pins -of_objects $object -filter "lib_pin_name == $::clock_gate_enable"]
                } else {
                    lappend found $object
                }
            }
        }
    }
    return $found
}

# Sort a cell on the path into logic, buffer or inverter
# Repair buffers long nets with inverter pairs as well as with buffers, so
# inverters are counted apart from the logic.
set cell_kinds {}
proc cell_kind {pin} {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $::cell_kinds $reference]} {
        set library_cell [lindex [get_lib_cells -quiet */$reference] 0]
        set kind logic
        if {$library_cell ne "" && [get_property $library_cell is_buffer]} {
            set kind buffers
        } elseif {$library_cell ne "" && [get_property $library_cell is_inverter]} {
            set kind inverters
        }
        dict set ::cell_kinds $reference $kind
    }
    return [dict get $::cell_kinds $reference]
}

# Wire and total capacitance of a net, the larger of each range
proc net_load {net} {
    with_output_to_variable text {report_net -digits 6 $net}
    set wire 0.0
    set total 0.0
    regexp {Wire capacitance: ([0-9.]+)} $text -> wire
    if {[regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        set total [expr {$high eq "" ? $low : $high}]
    }
    list $wire $total
}

# Measure one path: cells, wire and cell delay, clock arrivals
# A point reached from a pin of the same instance ends a cell arc, and any
# other point ends a net. The data path starts at the launch clock pin, or
# at the port, so a register's clock-to-output and a macro's access time
# count as cell delay. The wire's own delay leaves out the time that its
# capacitance adds to the cell that drives it, so the wire's share of the
# load on the path is given beside it.
proc path_figures {end} {
    set points [$end points]
    set start [[lindex $points 0] pin]
    set start_port [$start is_top_level_port]
    set end_port [[$end pin] is_top_level_port]
    set cells {logic 0 buffers 0 inverters 0}
    set wire 0.0
    set wire_load 0.0
    set total_load 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
        if {![$pin is_top_level_port] && ![[$previous pin] is_top_level_port]
            && [$pin instance] eq [[$previous pin] instance]} {
            dict incr cells [cell_kind $pin]
        } else {
            set wire [expr {$wire + $step}]
            lassign [net_load [get_nets -of_objects $pin]] net_wire net_total
            set wire_load [expr {$wire_load + $net_wire}]
            set total_load [expr {$total_load + $net_total}]
        }
        set previous $point
    }
    set arrival [get_property [lindex $points end] arrival]

    # Clock arrivals at the launch and capture clock pins
    set launch ""
    set launch_pin ""
    if {!$start_port} {
        set pins [[$end path] pins]
        set launch_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
        if {$launch_pin ne ""} {
            set launch [get_property $launch_pin arrival_max_rise]
        }
    }
    if {$launch eq ""} {
        set data [expr {$arrival - [get_property [lindex $points 0] arrival]}]
        set skew ""
    } else {
        set data [expr {$arrival - $launch}]
        set skew [expr {[sta::time_sta_ui [$end target_clk_delay]] - $launch}]
    }
    if {$end_port} {
        set skew ""
    }
    set share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
    set load_share [expr {$total_load > 0 ? 100.0 * $wire_load / $total_load : 0.0}]
    dict create slack [get_property $end slack] \
        startpoint [get_full_name [expr {$launch_pin ne "" ? $launch_pin : $start}]] \
        endpoint [get_full_name [$end pin]] {*}$cells data $data wire $wire share $share \
        load_share $load_share skew $skew crpr [sta::time_sta_ui [$end check_crpr]]
}

# Print a clock skew, which a port has none of
proc skew_text {skew} {
    if {$skew eq ""} {
        return "n/a"
    }
    format "%+.3f" $skew
}

# Report the worst endpoints of each class
set failed {}
set summary {}
dict for {name class} [dict get $classes $level] {
    set options {}
    set missing {}
    set sizes {}
    foreach side {from to} {
        set spec [dict get $class $side]
        if {![llength $spec]} {
            continue
        }
        set objects [side_objects $spec $side]
        if {![llength $objects]} {
            lappend missing $side
        }
        lappend options -$side $objects
        lappend sizes "$side [llength $objects]"
    }
    if {[llength $missing]} {
        puts "paths: class $name: nothing matches its [join $missing { and }] side"
        lappend failed $name
        dict set summary $name {}
        continue
    }

    # Keep the worst endpoints of every path group together
    set ranked {}
    foreach end [find_timing_paths {*}$options -path_delay max -group_path_count $count -endpoint_path_count 1] {
        lappend ranked [list [get_property $end slack] $end]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
    if {![llength $ranked]} {
        puts "paths: class $name: no constrained path matches ([join $sizes {, }])"
        lappend failed $name
        dict set summary $name {}
        continue
    }
    puts "paths: class $name ([join $sizes {, }]), [llength $ranked] worst endpoints"
    set rank 0
    foreach item $ranked {
        set figures [path_figures [lindex $item 1]]
        incr rank
        puts [format "paths:   %d slack %+.4f ns, data %.3f ns, %d logic + %d inverters + %d buffers, wire %.3f ns (%.1f%%), wire load %.0f%%, skew %s, crpr %.3f ns" \
            $rank [dict get $figures slack] [dict get $figures data] [dict get $figures logic] \
            [dict get $figures inverters] [dict get $figures buffers] [dict get $figures wire] \
            [dict get $figures share] [dict get $figures load_share] [skew_text [dict get $figures skew]] \
            [dict get $figures crpr]]
        puts "paths:     from [dict get $figures startpoint]"
        puts "paths:     to   [dict get $figures endpoint]"
        if {$rank == 1} {
            dict set summary $name $figures
        }
    }

    # Write the worst path in full
    report_checks {*}$options -path_delay max -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 4 > $out/$name.rpt
}

# Print the worst path of each class as a table
set columns {
    Class 13 {Slack (ns)} 10 Logic 5 Inverters 9 Buffers 7 {Data (ns)} 9 {Wire (ns)} 9 {Wire share} 10
    {Wire load} 9 {Skew (ns)} 9
}
proc table_line {cells} {
    set line {}
    foreach {title width} $::columns text $cells {
        lappend line [format "%-${width}s" $text]
    }
    string trimright [join $line "  "]
}
set rule [table_line [lmap {title width} $columns {string repeat = $width}]]
puts ""
puts [format "Worst path of each class, %s, %.3f ns, %s mode, %s corner" $level $period $mode $corners]
puts ""
puts $rule
puts [table_line [dict keys $columns]]
puts $rule
dict for {name figures} $summary {
    if {![dict size $figures]} {
        puts [table_line [list $name "no path" - - - - - - - -]]
        continue
    }
    puts [table_line [list $name [format "%+.3f" [dict get $figures slack]] [dict get $figures logic] \
        [dict get $figures inverters] [dict get $figures buffers] [format "%.3f" [dict get $figures data]] \
        [format "%.3f" [dict get $figures wire]] [format "%.1f%%" [dict get $figures share]] \
        [format "%.0f%%" [dict get $figures load_share]] [skew_text [dict get $figures skew]]]]
}
puts $rule
puts ""

if {[llength $failed]} {
    puts "PATH CLASSES $level FAIL: no path in [join $failed {, }]"
    exit 1
}
puts "PATH CLASSES $level done"
