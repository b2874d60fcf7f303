# Stage figures

# Print the figures of a stage on one line and keep them in its report
# Slacks are in ns, for every corner loaded. Figures that the stage does not
# measure, such as overflow before global routing, print as a dash.
proc report_stage_figures {stage {overflow -} {drc -}} {
    set fields [list stage $stage]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach {check side} {setup max hold min} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            lappend fields ${check}_wns_$corner [format %.3f [expr {min($worst, 0.0)}]] \
                ${check}_tns_$corner [format %.3f $total] \
                ${check}_slack_$corner [format %.3f $worst]
        }
    }

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cell_count
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    lappend fields overflow $overflow drc $drc cells $cell_count \
        cell_area_um2 [format %.0f $cell_area] \
        row_utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]

    set line "figures $::level"
    foreach {name value} $fields {
        append line " $name=$value"
    }
    puts $line
    set report [open $::build/reports/${stage}_figures.rpt w]
    puts $report $line
    close $report
}

# Sum the tracks over capacity in a global-route congestion report
# The router writes no report when nothing is congested.
proc route_overflow {report} {
    if {![file exists $report]} {
        return 0
    }
    set overflow 0
    set source [open $report]
    while {[gets $source line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            incr overflow [expr {$usage - $capacity}]
        }
    }
    close $source
    return $overflow
}

# Count the markers in a design rule report
proc drc_marker_count {report} {
    set count 0
    set source [open $report]
    while {[gets $source line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $source
    return $count
}
