# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the spare and tie masters in the LEF and the Liberty
set spare_order {}
foreach {name count} $spare_cells {
    lappend spare_order {*}[lrepeat $count $name]
}
set spare_masters {}
foreach name [concat [dict keys $spare_cells] [list $spare_tie_low $spare_tie_high]] {
    set master [$db findMaster $name]
    if {$master eq "NULL" || [get_lib_cells -quiet $name] eq ""} {
        error "spares: $name is missing from the cell library"
    }
    dict set spare_masters $name $master
}
set low_master [dict get $spare_masters $spare_tie_low]
set high_master [dict get $spare_masters $spare_tie_high]

# Find the clock and scan enable nets
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    error "spares: the clk or scan_en port has no net"
}

# Measure the cluster footprint
# Each spare is followed by its tie cells, and the cluster is cut into
# spare_cluster_rows rows of about equal width.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set items {}
set total_width 0
foreach name $spare_order {
    set width [[dict get $spare_masters $name] getWidth]
    incr width [$low_master getWidth]
    if {[[dict get $spare_masters $name] isSequential]} {
        incr width [$high_master getWidth]
    }
    lappend items [list $name $width]
    incr total_width $width
}
set row_width [expr {int(ceil(double($total_width) / $spare_cluster_rows / $site_width)) * $site_width}]
set cluster_rows {}
set current {}
set used 0
foreach item $items {
    lassign $item name width
    if {$used > 0 && $used + $width > $row_width && [llength $cluster_rows] < $spare_cluster_rows - 1} {
        lappend cluster_rows $current
        set current {}
        set used 0
    }
    lappend current $item
    incr used $width
}
lappend cluster_rows $current
set footprint_width 0
foreach row $cluster_rows {
    set footprint_width [expr {max($footprint_width, [tcl::mathop::+ 0 {*}[lmap item $row {lindex $item 1}]])}]
}
set footprint_height [expr {[llength $cluster_rows] * $row_height}]

# Collect the places where a cluster may not go
# Rows are already cut away under the macros, their halos and the keep-out,
# so a footprint must lie on rows and clear of the hard blockages. Soft
# blockages are open to clusters, as to the read-data registers that
# legalization puts in the bank channels, because those registers would
# otherwise lie up to 680 um from a cluster.
set core [$block getCoreArea]
set rows_at [dict create]
set orient_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orient_at [$box yMin] [$row getOrient]
}
set taken {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Return the footprint's lower left corner for a cluster centred on a point
proc footprint_origin {x y} {
    global core site_width row_height footprint_width footprint_height
    set left [expr {$x - $footprint_width / 2}]
    set left [expr {[$core xMin] + int(round(double($left - [$core xMin]) / $site_width)) * $site_width}]
    set bottom [expr {$y - $footprint_height / 2}]
    set bottom [expr {[$core yMin] + int(round(double($bottom - [$core yMin]) / $row_height)) * $row_height}]
    list $left $bottom
}

# Tell whether a cluster centred on a point lies on free rows
proc footprint_free {x y} {
    global rows_at taken row_height footprint_width footprint_height cluster_rows
    lassign [footprint_origin $x $y] left bottom
    set right [expr {$left + $footprint_width}]
    set top [expr {$bottom + $footprint_height}]
    for {set index 0} {$index < [llength $cluster_rows]} {incr index} {
        set on_row 0
        if {[dict exists $rows_at [expr {$bottom + $index * $row_height}]]} {
            foreach span [dict get $rows_at [expr {$bottom + $index * $row_height}]] {
                if {[lindex $span 0] <= $left && $right <= [lindex $span 1]} {
                    set on_row 1
                }
            }
        }
        if {!$on_row} {
            return 0
        }
    }
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
            return 0
        }
    }
    return 1
}

# Find the free point nearest to a target
# The search window doubles until the nearest free point in it is no
# farther than the window's half width, so no point outside can be nearer.
proc nearest_free {x y} {
    global core site_width row_height
    set step [expr {10 * $site_width}]
    set reach [expr {30 * $step}]
    set limit [expr {max([$core dx], [$core dy])}]
    while {1} {
        set best {}
        for {set dy -$reach} {$dy <= $reach} {incr dy $row_height} {
            for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
                set distance [expr {abs($dx) + abs($dy)}]
                if {$best ne "" && $distance >= [lindex $best 0]} continue
                if {[footprint_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
        if {$best ne "" && [lindex $best 0] <= $reach} {
            return [lrange $best 1 2]
        }
        if {$reach > $limit} {
            error "spares: no free place for a cluster near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
        }
        set reach [expr {2 * $reach}]
    }
}

# Collect the level's own registers
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend registers [$inst getLocation]
    }
}

# Choose the cluster points on the grid
# At the top only grid cells that hold registers get a cluster, moved to
# the free point nearest to their registers where the centre is not free.
set cell_width [expr {double([$core dx]) / $spare_columns}]
set cell_height [expr {double([$core dy]) / $spare_rows}]
set members [dict create]
foreach register $registers {
    lassign $register x y
    set column [expr {min(int(($x - [$core xMin]) / $cell_width), $spare_columns - 1)}]
    set row [expr {min(int(($y - [$core yMin]) / $cell_height), $spare_rows - 1)}]
    dict lappend members [list $column $row] $register
}
set points {}
set moved 0
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set cell [list $column $row]
        if {$spare_occupied_only && ![dict exists $members $cell]} continue
        set x [expr {int([$core xMin] + ($column + 0.5) * $cell_width)}]
        set y [expr {int([$core yMin] + ($row + 0.5) * $cell_height)}]
        if {![footprint_free $x $y]} {
            if {![dict exists $members $cell]} {
                error "spares: grid cell $column,$row is blocked at its centre and holds no register"
            }
            set inside [dict get $members $cell]
            set x [expr {round([tcl::mathop::+ {*}[lmap register $inside {lindex $register 0}]] / double([llength $inside]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap register $inside {lindex $register 1}]] / double([llength $inside]))}]
            lassign [nearest_free $x $y] x y
            incr moved
        }
        lappend points [list $x $y]

        # Keep later clusters off this one
        lassign [footprint_origin $x $y] left bottom
        lappend taken [list $left $bottom [expr {$left + $footprint_width}] [expr {$bottom + $footprint_height}]]
    }
}
puts "spares: [llength $points] clusters on a $spare_columns by $spare_rows grid, $moved moved off a blocked centre"
if {[llength $points] != $spare_clusters} {
    error "spares: [llength $points] clusters found a place, and the settings plan $spare_clusters"
}

# Create a tie cell and its net
proc add_tie {master name} {
    global block
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    list $tie $net
}

# Place a cell on its site and hold it there
# Spares are held FIRM on legal sites, because legalization pushes movable
# cells out of the soft-blocked bank channels, and setup repair places
# loose cells again, which spread a cluster over 250 um.
proc place_at {inst x y} {
    $inst setOrient [dict get $::orient_at $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Build and place the clusters
set fixed {}
set flop_count 0
set cluster 0
foreach point $points {
    lassign [footprint_origin {*}$point] left bottom
    set number 0
    set y $bottom
    foreach row $cluster_rows {
        set x $left
        foreach item $row {
            set master [dict get $spare_masters [lindex $item 0]]
            set name [format "spare_c%03d_%02d" $cluster $number]
            set spare [odb::dbInst_create $block $master $name]
            place_at $spare $x $y
            incr x [$master getWidth]

            # Tie every data input low, and a flop's reset high
            lassign [add_tie $low_master ${name}_tie] low low_net
            place_at $low $x $y
            incr x [$low_master getWidth]
            lappend fixed $low
            if {[$master isSequential]} {
                lassign [add_tie $high_master ${name}_tiehi] high high_net
                place_at $high $x $y
                incr x [$high_master getWidth]
                lappend fixed $high
                [$spare findITerm D] connect $low_net
                [$spare findITerm RESET_B] connect $high_net
                [$spare findITerm CLK] connect $clock_net
                [$spare findITerm SCE] connect $scan_enable_net
                incr flop_count
            } else {
                foreach iterm [$spare getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low_net
                    }
                }
                lappend fixed $spare
            }
            incr number
        }
        incr y $row_height
    }
    incr cluster
}

# Reserve the free sites beside each cluster
# Repair and the tree's legalization fill every gap in a dense core, so a
# hard blockage holds the sites beside each cluster until the router's
# stage takes it away ahead of decap. It stands east of the cluster, else
# west, else on the row above or below, wherever the rows are free.
set reserve_sites [expr {int(ceil(1.2 * $spare_free_sites))}]
set reserve_width [expr {int(ceil(double($reserve_sites) / [llength $cluster_rows])) * $site_width}]
set strip_width [expr {$reserve_sites * $site_width}]

proc box_free {x0 y0 x1 y1} {
    global rows_at taken row_height
    for {set y $y0} {$y < $y1} {incr y $row_height} {
        set covered 0
        if {[dict exists $rows_at $y]} {
            foreach span [dict get $rows_at $y] {
                if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
                    set covered 1
                }
            }
        }
        if {!$covered} {
            return 0
        }
    }
    foreach box $taken {
        lassign $box left bottom right top
        if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
            return 0
        }
    }
    return 1
}

set reserved 0
set unreserved {}
set cluster 0
foreach point $points {
    lassign [footprint_origin {*}$point] left bottom
    set right [expr {$left + $footprint_width}]
    set top [expr {$bottom + $footprint_height}]
    set strip_left [expr {$left + ($footprint_width - $strip_width) / $site_width / 2 * $site_width}]
    set candidates [list \
        [list $right $bottom [expr {$right + $reserve_width}] $top] \
        [list [expr {$left - $reserve_width}] $bottom $left $top] \
        [list $strip_left $top [expr {$strip_left + $strip_width}] [expr {$top + $row_height}]] \
        [list $strip_left [expr {$bottom - $row_height}] [expr {$strip_left + $strip_width}] $bottom]]
    set found 0
    foreach box $candidates {
        if {[box_free {*}$box]} {
            set blockage [odb::dbBlockage_create $block {*}$box]
            odb::dbIntProperty_create $blockage spare_reserve 1
            incr reserved
            set found 1
            break
        }
    }
    if {!$found} {
        lappend unreserved [format %03d $cluster]
    }
    incr cluster
}
puts "spares: $reserve_sites sites reserved beside $reserved of [llength $points] clusters"
if {[llength $unreserved]} {
    puts "spares: no free rows to reserve beside clusters $unreserved, which keep only the sites that placement leaves"
}

# Keep repair off the spares
# Flops stay free, because the tree builder must connect their clock pins
# and stops on a dont_touch flop.
set_dont_touch [get_cells [lmap inst $fixed {$inst getName}]]
puts "spares: [expr {$cluster * [llength $spare_order]}] spare cells, $flop_count of them flops, and [llength $fixed] gates and ties set dont_touch"

# Measure the farthest register from its nearest cluster
set farthest 0
foreach register $registers {
    lassign $register x y
    set nearest {}
    foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: farthest register %.1f um from a cluster centre, limit %.1f um" \
    [expr {double($farthest) / $dbu}] $spare_max_distance]
if {$farthest > $spare_max_distance * $dbu} {
    error "spares: a register lies farther than $spare_max_distance um from every cluster"
}
