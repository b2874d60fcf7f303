# Cell ECO: new cells beside the changed registers

# Derive the patch from the start netlist and the new synthesis
# Registers keep their names through the flow, so the patch is found by
# simulating both netlists from the same register and port values, and the
# new cone is cut wherever a start net carries the same values.
write_verilog $build/start.v
set places [open $build/start_places.txt w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $places [format "%s %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $places
exec python3 flow/common/functional_patch.py --start $build/start.v --synth $::env(SYNTH_NETLIST) \
    --places $build/start_places.txt \
    --liberty [dict get $cell_libs slow] --top $level --prefix $::env(ECO_PREFIX) \
    --tcl $build/patch.tcl --report $build/reports/patch.rpt >@ stdout 2>@ stderr
source $build/patch.tcl
if {[llength $patch_registers] == 0} {
    error "the new synthesis changes no register"
}

# Keep every start cell where it is
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# Take out the gates that drive nothing once the patch is in
foreach name $patch_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch removes $name, which the database does not hold"
    }
    odb::dbInst_destroy $inst
}

# Add the new nets and cells beside the register that they feed
foreach name $patch_nets {
    odb::dbNet_create $block $name
}
set anchor [$block findInst [lindex $patch_connections 0 0]]
lassign [$anchor getLocation] anchor_x anchor_y
set added {}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "patch connects $name/$pin to $net_name, which the database does not hold"
        }
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
    lappend added $inst
}
foreach connection $patch_connections {
    lassign $connection inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
}
global_connect

# Remove the nets that the removed gates leave without pins
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "eco: net [$net getName] is left without pins and is removed"
        odb::dbNet_destroy $net
    }
}

# Legalize the new cells alone
# Every start cell is locked for the legalizer, which then moves only the
# new ones into free sites, and gets its own status back afterwards.
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s placed at %.2f %.2f, %.1f um from the register" [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]]]
}

# Take the wires off every net whose pins changed
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [net_pins $net])} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched $name
}
puts "eco: [llength $touched] nets to route: [lsort $touched]"
global_route -end_incremental -congestion_report_file $congestion_report

# Route the touched nets, repair antennas and fill again
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
repair_routed_antennas $build/reports/eco_drc.rpt
filler_placement $fill_cells
global_connect
check_placement

# Count the router's violations on the final wires
drt::check_drc -output_file $build/reports/eco_drc_check.rpt
set drc_count [drc_marker_count $build/reports/eco_drc_check.rpt]
check_antennas -report_file $build/reports/eco_antenna.rpt
set eco_pins [lmap connection $patch_connections {
    get_pins "[lindex $connection 0]/[lindex $connection 1]"
}]
