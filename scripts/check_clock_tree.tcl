# Clock tree check

# Hold the skew at the registers to 0.6 ns at every corner, the width of the
# window of 0.3 ns either side of the mean arrival that sign-off grants the
# port registers. Every budget counts from that mean, the port budgets and
# the SRAMs' early clock alike, so the whole tree is held to that window.
set skew_limit 0.6

# Read the layout at both corners
read_db $::env(CHECK_DB)
source flow/common/kit.tcl
set block [ord::get_db_block]
set out $::env(CHECK_OUT)
file mkdir $out
set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)}]
set failed {}
puts "clock tree $level: [$block getName] from $::env(CHECK_DB), corners $corners"

# Time the tree as it stands
proc time_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    if {$::env(CHECK_SPEF) ne ""} {
        read_spef $::env(CHECK_SPEF)
    } else {
        estimate_parasitics -placement
    }
}

# Rising clock arrival at a pin at one corner, midway between early and late
proc pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Sort the clock pins into registers, SRAMs and hardened blocks
proc clock_sinks {} {
    set sinks [dict create register {} sram {} block {}]
    set macros [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [[$inst getMaster] getName] 1
        }
    }
    foreach master [dict keys $macros] {
        set kind [expr {[string match RM_IHPSG13_* $master] ? "sram" : "block"}]
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
            if {[get_property $pin is_register_clock]} {
                dict lappend sinks $kind $pin
            }
        }
    }
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[dict exists $macros [get_property $cell ref_name]]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {!$gate} {
            dict lappend sinks register $pin
        }
    }
    return $sinks
}

# Buffer that drives a pin, if a buffer does
proc driving_buffer {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_buf_* [[[$other getInst] getMaster] getName]]} {
            return [$other getInst]
        }
    }
    return ""
}

# Measure every corner and judge the skew
proc measure {label} {
    global corners skew_limit out failed
    set sinks [clock_sinks]
    set report [open $out/arrivals_$label.txt w]
    set figures [dict create]
    foreach corner $corners {
        set times {}
        foreach pin [dict get $sinks register] {
            set time [pin_arrival $pin $corner]
            if {$time eq ""} {
                puts $report "register [get_full_name $pin] $corner none"
                continue
            }
            lappend times $time
            puts $report [format "register %s %s %.4f" [get_full_name $pin] $corner $time]
        }
        set unclocked [expr {[llength [dict get $sinks register]] - [llength $times]}]
        if {![llength $times]} {
            puts "FAIL  $corner: no register has a rising clock arrival"
            lappend failed "$corner arrival"
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$high - $low}]
        dict set figures $corner $skew
        puts [format "%-5s  %d registers, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
            $corner [llength $times] $low $mean $high $skew]
        if {$unclocked} {
            puts "FAIL  $corner: $unclocked registers have no rising clock arrival"
            lappend failed "$corner arrival"
        }
        if {$skew > $skew_limit} {
            puts [format "FAIL  %s: skew %.3f ns is over %.3f ns" $corner $skew $skew_limit]
            lappend failed "$corner skew"
        }

        # Compare the SRAMs' clock with the registers' mean
        set sram_times {}
        foreach pin [dict get $sinks sram] {
            set time [pin_arrival $pin $corner]
            if {$time ne ""} {
                lappend sram_times $time
                puts $report [format "sram %s %s %.4f" [get_full_name $pin] $corner $time]
            }
        }
        if {[llength $sram_times]} {
            set sram_mean [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
            set advance [expr {$mean - $sram_mean}]
            puts [format "       %d SRAM clock pins, %.3f to %.3f ns, mean %.3f ns, %.3f ns ahead of the registers" \
                [llength $sram_times] [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] \
                $sram_mean $advance]
        }

        # Report the hardened blocks' clock pins
        foreach pin [dict get $sinks block] {
            set time [pin_arrival $pin $corner]
            if {$time ne ""} {
                puts $report [format "block %s %s %.4f" [get_full_name $pin] $corner $time]
                puts [format "       %s at %.3f ns" [get_full_name $pin] $time]
            }
        }
    }
    close $report
    return $figures
}

# Check that a tree stands
# Liberty's fanout limit of 8 binds the tree, so a clock port that drives
# more pins has no tree behind it yet.
set port_net [[$block findBTerm clk] getNet]
set port_loads [llength [$port_net getITerms]]
if {$port_loads > 8} {
    puts "FAIL  tree: the clock port drives $port_loads pins directly, so no tree is built"
    lappend failed tree
} else {
    puts "pass  tree: the clock port drives $port_loads pins"
}
if {$::env(CHECK_SPEF) eq "" && [$port_net getWire] ne "NULL"} {
    puts "FAIL  parasitics: the layout is routed but no parasitics were extracted"
    lappend failed parasitics
} elseif {$::env(CHECK_SPEF) eq ""} {
    puts "note  parasitics: none extracted, wires estimated from placement"
} else {
    puts "note  parasitics: $::env(CHECK_SPEF)"
}

time_tree
set figures [measure layout]

# Slow one branch of the tree and measure again
# A leaf buffer and the buffer that drives it become delay cells with the
# same pins, which delays the leaf's registers by close to a nanosecond at
# the slow corner.
if {$self_test} {
    set branch {}
    foreach pin [dict get [clock_sinks] register] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set leaf [driving_buffer [$inst findITerm [get_property $pin lib_pin_name]]]
        if {$leaf ne ""} {
            set parent [driving_buffer [$leaf findITerm A]]
            if {$parent ne ""} {
                set branch [list $leaf $parent]
                break
            }
        }
    }
    if {![llength $branch]} {
        puts "self-test: FAIL, no register hangs on two levels of buffers"
        exit 1
    }
    foreach buffer $branch {
        puts "self-test: [$buffer getName] becomes sg13g2_dlygate4sd3_1"
        $buffer swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    }
    puts "self-test: expecting the skew to fail"
    file mkdir $out/self_test
    write_db $out/self_test/$level.odb
    set failed {}
    time_tree
    set doctored [measure self_test]
    set caught 0
    foreach corner $corners {
        if {"$corner skew" in $failed && [dict get $doctored $corner] > [dict get $figures $corner]} {
            incr caught
        }
    }
    set verdict [expr {$caught > 0 ? "PASS" : "FAIL"}]
    puts "self-test: $verdict, the slowed branch failed the skew at $caught of [llength $corners] corners"
    exit [expr {$caught > 0 ? 0 : 1}]
}

if {[llength $failed]} {
    puts "CLOCK TREE $level FAIL: [join $failed {, }]"
    exit 1
}
puts "CLOCK TREE $level PASS"
