# Early clock branch of the SRAMs

# The SRAM clock pins were taken off the clock net before the register tree
# was built. They get a tree of their own here, from a buffer on the clock
# port's net, so that the two branches part at the root. Buffers are then
# added at the head of whichever branch is early until the SRAMs are clocked
# macro_clock_advance ahead of the registers' mean at the slow corner.
set db [ord::get_db]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set dbu [$block getDbUnitsPerMicron]
set head_x [expr {double($port_x) / $dbu}]
set head_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# Mean clock arrival at a list of pins at one corner, midway between early and late
proc mean_pin_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "macro clock: no rising clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    expr {$total / [llength $pins]}
}

# Time the tree as it stands
proc time_tree {} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# Hang the SRAM clock pins on a net of their own at the root
set register_loads [$port_net getITerms]
set sram_root [odb::dbInst_create $block [$db findMaster $macro_clock_root_cell] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $port_net
[$sram_root findITerm X] connect $sram_net
$sram_root setLocation $port_x [[$block getCoreArea] yMin]
$sram_root setPlacementStatus PLACED
foreach iterm $early_clock_pins {
    $iterm connect $sram_net
}

# Build the SRAM branch
clock_tree_synthesis -clk_nets sram_clock -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size
set sram_pins [lmap iterm $early_clock_pins {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]

# Give the register tree a head of its own, so that it can be delayed alone
set register_pins [lmap iterm $register_loads {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
insert_buffer -buffer_cell $macro_clock_step_cell -load_pins $register_pins \
    -location [list $head_x $head_y] -buffer_name clock_register_head -net_name clock_register_head
foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $sram_root} {
        set register_head [$iterm getInst]
    }
}

# Delay whichever head is ahead of its aim, a buffer at a time
# A step is one buffer delay, so the advance ends within half a step of its
# aim.
time_tree
set added 0
for {set step 0} {$step < $macro_clock_max_steps} {incr step} {
    set register_mean [mean_clock_arrival clk slow]
    set sram_mean [mean_pin_arrival $sram_pins slow]
    set advance [expr {$register_mean - $sram_mean}]
    puts [format "macro clock: registers %.3f ns, SRAMs %.3f ns, advance %.3f ns" $register_mean $sram_mean $advance]
    if {abs($advance - $macro_clock_advance) <= $macro_clock_tolerance} {
        break
    }
    set early_head [expr {$advance > $macro_clock_advance ? $sram_root : $register_head}]
    set early_net [[$early_head findITerm X] getNet]
    insert_buffer -buffer_cell $macro_clock_step_cell -net [$early_net getName] \
        -location [list $head_x $head_y] -buffer_name clock_advance -net_name clock_advance
    incr added
    time_tree
}
if {abs($advance - $macro_clock_advance) > $macro_clock_tolerance} {
    error "macro clock: advance [format %.3f $advance] ns after $macro_clock_max_steps steps"
}

# Keep the branch heads as they are through repair
$sram_root setDoNotTouch 1
foreach inst [$block getInsts] {
    if {[string match clock_advance* [$inst getName]] || [string match clock_register_head* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Report the advance at both corners, and the engines' clock pins
set report [open $build/reports/cts_macro_clock.rpt w]
foreach corner {slow fast} {
    set register_mean [mean_clock_arrival clk $corner]
    set sram_mean [mean_pin_arrival $sram_pins $corner]
    set line [format "macro clock %s: registers %.3f ns, SRAMs %.3f ns, advance %.3f ns" \
        $corner $register_mean $sram_mean [expr {$register_mean - $sram_mean}]]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $engine_master" *] -filter "name == clk"] {
        append line [format ", %s %.3f ns" [get_full_name $pin] [mean_pin_arrival [list $pin] $corner]]
    }
    puts $line
    puts $report $line
}
puts $report "buffers added at the head of the early branch: $added"
close $report
