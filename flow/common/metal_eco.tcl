# Metal-only ECO on spare cells

# The change file (ECO_CHANGE) sets eco_cells, entries of name, spare master,
# output pin and {pin signal ...}; eco_moves, entries of source, {pin
# patterns} and signal; and eco_groups, entries of group and {cell names},
# one group for the whole change if it sets none. A signal is a cell of the
# change, {register NAME} or {copy NAME}.

source $::env(ECO_CHANGE)
set dbu [$block getDbUnitsPerMicron]
set tie_masters [list $spare_tie_low $spare_tie_high]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc origin {inst} {
    lassign [$inst getLocation] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Find a register by its RTL name
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [lindex [split [plain_name $inst] \$] 0] $inst
    }
}
proc register_inst {name} {
    if {![dict exists $::registers $name]} {
        error "metal eco: no register $name in the start database"
    }
    dict get $::registers $name
}

# List a net and its copies behind buffers
proc net_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
                set copy [[output_iterm $inst] getNet]
                if {$copy ne "NULL" && [lsearch -exact $copies $copy] < 0} {
                    lappend copies $copy
                }
            }
        }
    }
    return $copies
}

# Collect the nets on combinational paths into a set of pins
proc cone_nets {patterns} {
    set front {}
    foreach pattern $patterns {
        lassign [split $pattern /] inst_pattern pin
        set found 0
        foreach inst [$::block getInsts] {
            if {[string match $inst_pattern [plain_name $inst]]} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend front [$iterm getNet]
                    incr found
                }
            }
        }
        if {!$found} {
            error "metal eco: $pattern matches no connected pin"
        }
    }
    set cone [dict create]
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        if {[dict exists $cone $net]} {
            continue
        }
        dict set cone $net 1
        set driver [driver_inst $net]
        if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend front [$iterm getNet]
            }
        }
    }
    return $cone
}

# Put every cell in its group, all in one where the change names none
if {![info exists eco_groups]} {
    set eco_groups [list change [lmap {name master output pins} $eco_cells {set name}]]
}
set group_of [dict create]
foreach {group names} $eco_groups {
    foreach name $names {
        dict set group_of $name $group
    }
}
foreach {name master output pins} $eco_cells {
    if {![dict exists $group_of $name]} {
        error "metal eco: cell $name is in no group of eco_groups"
    }
}

# Resolve the moved pins, and the places that each group joins
set points [dict create]
set moved {}
foreach {source patterns signal} $eco_moves {
    lassign $source kind name
    set cone [cone_nets $patterns]
    set count 0
    foreach net [net_copies [[output_iterm [register_inst $name]] getNet]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            set output [output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $cone [$output getNet]]} {
                lappend moved [list $iterm $signal]
                dict lappend points [dict get $group_of $signal] [origin $inst]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "metal eco: no load of $name lies on a path to $patterns"
    }
}
foreach {name master output pins} $eco_cells {
    foreach {pin signal} $pins {
        if {[llength $signal] == 2 && [lindex $signal 0] eq "register"} {
            dict lappend points [dict get $group_of $name] [origin [register_inst [lindex $signal 1]]]
        }
    }
}

# Find the free spares of every cluster
proc on_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_inst $net]
    expr {$driver ne "NULL" && [lsearch -exact $::tie_masters [[$driver getMaster] getName]] >= 0}
}
proc spare_free {inst} {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        return [on_tie [$inst findITerm D]]
    }
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![on_tie $iterm]} {
            return 0
        }
    }
    return 1
}
set free [dict create]
set centres [dict create]
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_c(\d+)_\d+$} [plain_name $inst] -> cluster]} {
        dict lappend members $cluster $inst
        if {[spare_free $inst]} {
            dict lappend free [list $cluster [[$inst getMaster] getName]] $inst
        }
    }
}
if {[dict size $members] == 0} {
    error "metal eco: the start database has no spare cells"
}
foreach {cluster spares} $members {
    dict set centres $cluster [list \
        [expr {[tcl::mathop::+ {*}[lmap spare $spares {lindex [origin $spare] 0}]] / [llength $spares]}] \
        [expr {[tcl::mathop::+ {*}[lmap spare $spares {lindex [origin $spare] 1}]] / [llength $spares]}]]
}

# Choose each group's cluster, nearest the places that the group joins
# The detour is the distance from the cluster's centre to the bounding box
# of those places, and it is held to the budget.
set taken [dict create]
set cluster_of [dict create]
foreach {group names} $eco_groups {
    if {![dict exists $points $group]} {
        error "metal eco: group $group joins no register or moved pin, so nothing places it"
    }
    set places [dict get $points $group]
    set left [tcl::mathfunc::min {*}[lmap point $places {lindex $point 0}]]
    set right [tcl::mathfunc::max {*}[lmap point $places {lindex $point 0}]]
    set bottom [tcl::mathfunc::min {*}[lmap point $places {lindex $point 1}]]
    set top [tcl::mathfunc::max {*}[lmap point $places {lindex $point 1}]]
    set needed [dict create]
    foreach {name master output pins} $eco_cells {
        if {[dict get $group_of $name] eq $group} {
            dict incr needed $master
        }
    }
    set choice {}
    foreach {cluster centre} $centres {
        lassign $centre x y
        set enough 1
        foreach {master count} $needed {
            set key [list $cluster $master]
            if {![dict exists $free $key] || [llength [dict get $free $key]] < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        set detour [expr {max(0.0, $left - $x, $x - $right) + max(0.0, $bottom - $y, $y - $top)}]
        set total [tcl::mathop::+ {*}[lmap point $places {
            expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
        }]]
        if {$choice eq "" || $detour < [lindex $choice 1] || ($detour == [lindex $choice 1] && $total < [lindex $choice 2])} {
            set choice [list $cluster $detour $total]
        }
    }
    if {$choice eq ""} {
        error "metal eco: no cluster has free spares of every master that group $group needs ($needed)"
    }
    lassign $choice cluster detour
    lassign [dict get $centres $cluster] x y
    puts [format "metal eco: group %s joins %d places within %.1f %.1f to %.1f %.1f um" $group [llength $places] \
        $left $bottom $right $top]
    puts [format "metal eco: group %s takes cluster %s at %.1f %.1f um, detour %.1f um, budget %.1f um" $group $cluster \
        $x $y $detour $spare_max_distance]
    if {$detour > $spare_max_distance} {
        error "metal eco: the nearest cluster with the spares of group $group lies $detour um away, over the budget"
    }
    dict set cluster_of $group $cluster
    foreach {name master output pins} $eco_cells {
        if {[dict get $group_of $name] eq $group} {
            set key [list $cluster $master]
            set spares [dict get $free $key]
            dict set taken $name [lindex $spares 0]
            dict set free $key [lrange $spares 1 end]
        }
    }
}

# Lift the spares' dont_touch while the change connects them
# The spare gates are dont_touch, which forbids any connection, so the mark
# comes off while the change connects them and goes back after.
set untouched {}
foreach {name spare} $taken {
    if {[$spare isDoNotTouch]} {
        $spare setDoNotTouch 0
        lappend untouched $spare
    }
}

# Resolve a signal to its net, a copy nearest the cell's cluster where allowed
set signals [dict create]
proc signal_net {signal cell} {
    if {[llength $signal] == 1} {
        if {![dict exists $::signals $signal]} {
            error "metal eco: no cell of the change is named $signal"
        }
        return [dict get $::signals $signal]
    }
    lassign $signal kind name
    set net [[output_iterm [register_inst $name]] getNet]
    if {$kind eq "register"} {
        return $net
    }
    if {$kind ne "copy"} {
        error "metal eco: signal kind $kind is neither register nor copy"
    }
    lassign [dict get $::centres [dict get $::cluster_of [dict get $::group_of $cell]]] cluster_x cluster_y
    set best {}
    foreach copy [net_copies $net] {
        lassign [origin [driver_inst $copy]] x y
        set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $copy $distance]
        }
    }
    return [lindex $best 0]
}

# Note every cell's master and place, to see that none changes
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Give each cell's output a net
# A flop's output net stays the one that its scan chain reads.
global_route -start_incremental
foreach {name master output pins} $eco_cells {
    set spare [dict get $taken $name]
    set iterm [$spare findITerm $output]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block eco_$name]
    }
    dict set signals $name [$iterm getNet]
}

# Free the spares' inputs from their ties and connect them
set eco_pins {}
set eco_register_pins {}
foreach {name master output pins} $eco_cells {
    set spare [dict get $taken $name]
    foreach {pin signal} $pins {
        set iterm [$spare findITerm $pin]
        if {![on_tie $iterm]} {
            error "metal eco: [plain_name $spare]/$pin is not on a tie cell"
        }
        set net [signal_net $signal $name]
        $iterm disconnect
        $iterm connect $net
        puts [format "metal eco: %s %s/%s <- %s" $name [plain_name $spare] $pin [plain_name $net]]
    }
    lassign [origin $spare] x y
    puts [format "metal eco: %s is %s %s at %.2f %.2f um" $name $master [plain_name $spare] $x $y]
    lappend eco_pins [get_pins "[$spare getName]/$output"]
    if {[[$spare getMaster] isSequential]} {
        lappend eco_register_pins {*}[lmap {pin signal} $pins {get_pins "[$spare getName]/$pin"}]
    }
}
foreach entry $moved {
    lassign $entry iterm signal
    set inst [$iterm getInst]
    $iterm disconnect
    $iterm connect [signal_net $signal $signal]
    puts [format "metal eco: %s/%s moves to %s" [plain_name $inst] [[$iterm getMTerm] getName] $signal]
}

foreach spare $untouched {
    $spare setDoNotTouch 1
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
puts "metal eco: [llength $touched] nets to route: [lsort $touched]"
global_route -end_incremental -congestion_report_file $congestion_report

# Time the new paths on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -through $eco_pins -format full_clock_expanded > $build/reports/eco_global_setup.rpt
report_checks -path_delay min -through $eco_pins -format full_clock_expanded > $build/reports/eco_global_hold.rpt
report_checks -path_delay max -to $eco_register_pins -format full_clock_expanded > $build/reports/eco_global_register_setup.rpt
report_checks -path_delay min -to $eco_register_pins -format full_clock_expanded > $build/reports/eco_global_register_hold.rpt

# Route the touched nets, curing antennas with metal alone
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -bridge_antennas
drt::check_drc -output_file $build/reports/eco_drc_check.rpt
set drc_count [drc_marker_count $build/reports/eco_drc_check.rpt]
set antenna_count [check_antennas -report_file $build/reports/eco_antenna.rpt]
puts "metal eco: $drc_count router violations, $antenna_count antenna violations"

# Stop where the change needed more than metal
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $cells_before $name] ne $now} {
        lappend changed "$name changed"
    }
    dict unset cells_before $name
}
lappend changed {*}[lmap name [dict keys $cells_before] {string cat $name " removed"}]
if {[llength $changed]} {
    error "metal eco: cells changed, which metal alone cannot do: [lrange $changed 0 9]"
}
if {$drc_count > 0 || $antenna_count > 0} {
    error "metal eco: the routed change leaves $drc_count router and $antenna_count antenna violations"
}
