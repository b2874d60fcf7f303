# Top level placement

read_db $::env(BUILD_DIR)/pdn.odb
source flow/common/kit.tcl
source flow/cnr_top/settings.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Model the early macro clock
# The clock tree will feed the nine macros from a branch about 1.5 ns ahead
# of the registers around them. Until the tree is built, a negative latency
# on the macro clock pins stands in for that branch, so that placement and
# repair see the SRAM read paths as they will be.
set srams [concat [get_cells -filter "ref_name == $bank_master" *] [get_cells -filter "ref_name == $table_master" *]]
set macro_clocks {}
foreach pin [get_pins -of_objects $srams] {
    if {[get_property $pin lib_pin_name] in $macro_clock_pins} {
        lappend macro_clocks $pin
    }
}
puts "place: [llength $macro_clocks] macro clock pins [format %.2f $macro_clock_advance] ns early"
set_clock_latency -$macro_clock_advance $macro_clocks

# First placement, by which the chains are ordered
global_placement -timing_driven -density $place_density

# Put each SRAM read-data register beside its pin
# The banks' 6.62 ns clock-to-output leaves no time for wire, so each
# register that an SRAM output drives, and any buffer that timing-driven
# placement put before it, is moved next to that pin on the channel side.
proc move_beside {net sram x y east} {
    set moved 0
    foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $sram || ![$load isInputSignal]} continue
        set master [$cell getMaster]
        set cell_x [expr {$east ? $x : $x - [$master getWidth]}]
        if {[$master isSequential]} {
            $cell setLocation $cell_x $y
            incr moved
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            $cell setLocation $cell_x $y
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr moved [move_beside [$output getNet] $sram $x $y $east]
                }
            }
        }
    }
    return $moved
}

set moved 0
set ties 0
set gap [expr {int(($macro_halo + 2.0) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $bank_master $table_master]} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set east [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 > $centre_x}]
        set x [expr {$east ? [$box xMax] + $gap : [$box xMin] - $gap}]
        if {[$iterm isOutputSignal]} {
            incr moved [move_beside [$iterm getNet] $inst $x $pin_y $east]
            continue
        }
        if {![$iterm isInputSignal]} continue

        # Put the tie cell of a tied-off pin beside it too, because the soft
        # blockage keeps it out of the channel
        foreach driver [[$iterm getNet] getITerms] {
            set tie [$driver getInst]
            if {$tie eq $inst || ![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
            $tie setLocation [expr {$east ? $x : $x - [[$tie getMaster] getWidth]}] $pin_y
            incr ties
        }
    }
}
puts "place: $moved SRAM read-data registers and $ties tie cells moved beside their pins"

# Spare cell clusters
source flow/common/spares.tcl

# Scan chains and the scan enable tree
source flow/common/scan_stitch.tcl
source flow/common/scan_enable_tree.tcl

# Buffer the ports, repair slew, load and fanout, then legalize
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Join the supply pins of the cells added since the grid
global_connect

# Report timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 > $build/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_limits.rpt

# Report the SRAM read paths
set clocks_of [dict create]
foreach pin $macro_clocks {
    dict lappend clocks_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set report [open $build/reports/place_sram_read.rpt w]
dict for {sram clocks} $clocks_of {
    set path [lindex [find_timing_paths -from $clocks -path_delay max] 0]
    set slack none
    if {$path ne ""} {
        set slack [format %.3f [sta::time_sta_ui [$path slack]]]
    }
    puts "place: SRAM read from $sram, worst slack $slack ns"
    puts $report "$sram $slack"
}
close $report
report_checks -from $macro_clocks -path_delay max -group_path_count 9 -endpoint_path_count 1 \
    >> $build/reports/place_sram_read.rpt

# Report the utilization at the outline
# Cells of both levels and the SRAMs over the core outside the keep-out, as
# the sizing counts it, now with the placed top cells.
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match sg13g2_fill* [$master getName]]} {
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set placed_total [expr {$placed_area + $engine_count * $cell_area_engine + $sram_area}]
puts [format "place: top cells %.0f um2 placed, utilization %.2f%% at the outline (%.2f%% as sized)" \
    $placed_area [expr {100.0 * $placed_total / $core_area}] [expr {100.0 * $outline_utilization}]]
report_design_area

write_db $build/place.odb
write_def $build/place.def
