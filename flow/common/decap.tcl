# Decap by region

source flow/common/decap_cells.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tile_width [expr {$decap_tile_sites * $site_width}]
set tile_height [expr {$decap_tile_rows * $row_height}]
set tile_columns [expr {([$core dx] + $tile_width - 1) / $tile_width}]
set tile_rows [expr {([$core dy] + $tile_height - 1) / $tile_height}]

# Name the tile that holds a point
proc tile_of {x y} {
    global core_x core_y tile_width tile_height
    return "[expr {($x - $core_x) / $tile_width}],[expr {($y - $core_y) / $tile_height}]"
}

# Count registers by unit and clock gates by master in each tile
# A unit is the instance name up to its first dot, without the escapes that
# the database keeps before brackets. Spare flops are not registers.
array set unit_count {}
array set master_tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set tile [tile_of {*}[$inst getLocation]]
    dict set master_tiles($master) $tile 1
    set name [$inst getName]
    if {[string match sg13g2_sdfrbp* $master] && ![string match spare_c* $name]} {
        set unit [lindex [split [string map {\\ {}} $name] .] 0]
        dict incr unit_count($tile) $unit
    }
}

# Give each tile the unit with the most registers, the first name on a tie
set tile_unit [dict create]
foreach tile [array names unit_count] {
    set best {}
    set best_count 0
    foreach unit [lsort [dict keys $unit_count($tile)]] {
        if {[dict get $unit_count($tile) $unit] > $best_count} {
            set best $unit
            set best_count [dict get $unit_count($tile) $unit]
        }
    }
    dict set tile_unit $tile $best
}

# Collect each region's tiles and its reach, the tiles and their neighbours
set region_tiles [dict create]
set region_reach [dict create]
foreach {region rule} $decap_regions {
    lassign $rule kind value
    set tiles {}
    if {$kind eq "unit"} {
        dict for {tile unit} $tile_unit {
            if {[string match $value $unit]} {
                lappend tiles $tile
            }
        }
    } elseif {$kind eq "cell"} {
        if {[info exists master_tiles($value)]} {
            set tiles [dict keys $master_tiles($value)]
        }
    } else {
        error "decap: region $region has the rule '$rule', which is neither unit nor cell"
    }
    set reach [dict create]
    foreach tile $tiles {
        lassign [split $tile ,] column row
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                set x [expr {$column + $dx}]
                set y [expr {$row + $dy}]
                if {$x >= 0 && $x < $tile_columns && $y >= 0 && $y < $tile_rows} {
                    dict set reach "$x,$y" 1
                }
            }
        }
    }
    dict set region_tiles $region [lsort -dictionary $tiles]
    dict set region_reach $region $reach
}

# Find the spare clusters' windows
# A window is the box around a cluster's spare cells (spare_c<cluster>_<n>)
# and the tie cells on their inputs, grown by decap_spare_halo to the east
# and west. Decap stays out of it, which keeps the free sites that an ECO's
# buffers need on the cluster's own rows. The rows above and below take
# decap where the cluster's rows have room enough, since the butterfly's
# reach needs nearly every free site.
set halo [expr {round($decap_spare_halo * [$block getDbUnitsPerMicron])}]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c([^_]+)_} [$inst getName] -> cluster]} {
        continue
    }
    set members [list $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                lappend members [$driver getInst]
            }
        }
    }
    foreach member $members {
        set box [$member getBBox]
        if {[dict exists $clusters $cluster]} {
            lassign [dict get $clusters $cluster] x0 y0 x1 y1
            dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Mark the taken stretches of each row
# Placed cells, macros, hard placement blockages and the spare windows take
# the rows that they cover.
proc take {x0 y0 x1 y1} {
    global taken core_y row_height
    set first [expr {max(0, ($y0 - $core_y) / $row_height)}]
    set last [expr {($y1 - $core_y + $row_height - 1) / $row_height - 1}]
    for {set row $first} {$row <= $last} {incr row} {
        lappend taken($row) [list $x0 $x1]
    }
}
array set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
# Count the free sites of a box, by row
proc free_sites {x0 y0 x1 y1} {
    global taken core_y row_height site_width
    set count 0
    set first [expr {max(0, ($y0 - $core_y) / $row_height)}]
    set last [expr {($y1 - $core_y + $row_height - 1) / $row_height - 1}]
    for {set row $first} {$row <= $last} {incr row} {
        set covered {}
        if {[info exists taken($row)]} {
            foreach stretch [lsort -integer -index 0 $taken($row)] {
                lassign $stretch from to
                set from [expr {max($from, $x0)}]
                set to [expr {min($to, $x1)}]
                if {$from >= $to} {
                    continue
                }
                if {[llength $covered] && $from <= [lindex $covered end 1]} {
                    lset covered end 1 [expr {max($to, [lindex $covered end 1])}]
                } else {
                    lappend covered [list $from $to]
                }
            }
        }
        set used 0
        foreach stretch $covered {
            incr used [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
        }
        incr count [expr {($x1 - $x0 - $used) / $site_width}]
    }
    return $count
}

# Keep each window free
# A cluster whose own rows hold less than 1.25 times spare_free_sites free
# sites keeps the rows above and below free too.
set widened 0
dict for {cluster box} $clusters {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    if {[free_sites $x0 $y0 $x1 $y1] < 1.25 * $spare_free_sites} {
        take $x0 [expr {$y0 - $halo}] $x1 [expr {$y1 + $halo}]
        incr widened
    } else {
        take $x0 $y0 $x1 $y1
    }
}
puts "decap: [dict size $clusters] spare clusters, their windows kept free of decap, $widened of them above and below too"

# Cut the free stretches into slots, decap_8 first
# Every slot starts on a site of its row and belongs to the tile of its
# origin.
set masters [lsort -real -decreasing -stride 2 -index 1 $decap_capacitance]
lassign $masters large_name large_capacitance small_name small_capacitance
set large [$db findMaster $large_name]
set small [$db findMaster $small_name]
set large_sites [expr {[$large getWidth] / $site_width}]
set small_sites [expr {[$small getWidth] / $site_width}]
array set slots {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set origin_x [$box xMin]
    set y [$box yMin]
    set index [expr {($y - $core_y) / $row_height}]
    set stretches {}
    if {[info exists taken($index)]} {
        set stretches [lsort -integer -index 0 $taken($index)]
    }
    lappend stretches [list [$box xMax] [$box xMax]]
    set free_from $origin_x
    foreach stretch $stretches {
        lassign $stretch taken_from taken_to
        set first [expr {$origin_x + (max($free_from, $origin_x) - $origin_x + $site_width - 1) / $site_width * $site_width}]
        set last [expr {$origin_x + (min($taken_from, [$box xMax]) - $origin_x) / $site_width * $site_width}]
        set sites [expr {($last - $first) / $site_width}]
        set x $first
        while {$sites >= $large_sites} {
            lappend slots([tile_of $x $y]) [list $large $large_capacitance $x $y [$row getOrient]]
            incr x [expr {$large_sites * $site_width}]
            incr sites -$large_sites
        }
        if {$sites >= $small_sites} {
            lappend slots([tile_of $x $y]) [list $small $small_capacitance $x $y [$row getOrient]]
        }
        set free_from [expr {max($free_from, $taken_to)}]
    }
}
foreach tile [array names slots] {
    set slots($tile) [lsort -index 1 -real -decreasing $slots($tile)]
}

# Count the decap that a region's reach holds, in fF
proc reach_capacitance {region} {
    global block decap_capacitance region_reach
    set total 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $decap_capacitance $master]
            && [dict exists [dict get $region_reach $region] [tile_of {*}[$inst getLocation]]]} {
            set total [expr {$total + [dict get $decap_capacitance $master]}]
        }
    }
    return $total
}

# Place each region's decap, first in its own tiles, then in its reach
# Slots are taken one tile after the other, so that a region short of room
# still gets decap spread over all its tiles.
foreach {region rule} $decap_regions {
    set target [expr {[dict get $decap_need $region] * 1000.0 * $decap_margin}]
    set missing [expr {$target - [reach_capacitance $region]}]
    set own [dict get $region_tiles $region]
    set ring {}
    foreach tile [lsort -dictionary [dict keys [dict get $region_reach $region]]] {
        if {$tile ni $own} {
            lappend ring $tile
        }
    }
    set count 0
    foreach tiles [list $own $ring] {
        set open {}
        foreach tile $tiles {
            if {[info exists slots($tile)] && [llength $slots($tile)]} {
                lappend open $tile
            }
        }
        while {$missing > 0.0 && [llength $open]} {
            set still_open {}
            foreach tile $open {
                if {$missing <= 0.0} {
                    break
                }
                set slots($tile) [lassign $slots($tile) slot]
                lassign $slot master capacitance x y orient
                set inst [odb::dbInst_create $block $master "decap_${region}_$count"]
                $inst setOrient $orient
                $inst setLocation $x $y
                # Lock the cell. A spacer cell that is only PLACED is moved
                # by the legalizer and taken out by remove_fillers.
                $inst setPlacementStatus LOCKED
                set missing [expr {$missing - $capacitance}]
                incr count
                if {[llength $slots($tile)]} {
                    lappend still_open $tile
                }
            }
            set open $still_open
        }
    }
    puts "decap: $count cells placed for $region"
}

# Report each region against its need
set report [open $build/reports/route_decap.rpt w]
set line [format "%-12s %6s %6s %8s %8s %10s %8s  %s" region tiles reach $large_name $small_name "decap pF" "need pF" status]
puts $line
puts $report $line
set shortfalls {}
foreach {region rule} $decap_regions {
    set counts [dict create $large_name 0 $small_name 0]
    set reach [dict get $region_reach $region]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $counts $master] && [dict exists $reach [tile_of {*}[$inst getLocation]]]} {
            dict incr counts $master
        }
    }
    set total [expr {[reach_capacitance $region] / 1000.0}]
    set need [dict get $decap_need $region]
    if {$total >= $need * $decap_margin} {
        set status met
    } elseif {$total >= $need} {
        set status "met, under the margin"
    } else {
        set status [format "short by %.1f pF" [expr {$need - $total}]]
    }
    set line [format "%-12s %6d %6d %8d %8d %10.1f %8.1f  %s" $region [llength [dict get $region_tiles $region]] \
        [dict size $reach] [dict get $counts $large_name] [dict get $counts $small_name] $total $need $status]
    puts $line
    puts $report $line
    if {$total < $need} {
        lappend shortfalls [format "decap: region %s holds %.1f pF against a need of %s pF, %.1f pF short, because its reach has no free sites left" \
            $region $total $need [expr {$need - $total}]]
    }
}
foreach line $shortfalls {
    puts $line
    puts $report $line
}
close $report
