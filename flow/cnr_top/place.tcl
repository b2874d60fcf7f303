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

# Find the SRAM read-data registers
# Timing-driven placement may have put buffers between an SRAM output and
# its register. They are taken out, because the register goes beside the
# pin. A read that reaches anything but a buffer or a register stops the
# stage.
proc read_loads {net} {
    set registers {}
    set buffers {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            lappend buffers $cell
            lassign [read_loads [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] \
                more_registers more_buffers
            lappend registers {*}$more_registers
            lappend buffers {*}$more_buffers
        } elseif {[get_property $cell is_sequential]} {
            lappend registers $cell
        } else {
            error "place: [get_full_name $net] reaches [get_full_name $pin], which is neither a buffer nor a register"
        }
    }
    list $registers $buffers
}

set read_registers {}
set read_buffers {}
foreach pin [get_pins -of_objects $srams -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    lassign [read_loads $net] registers buffers
    foreach register $registers {
        lappend read_registers [list [sta::sta_to_db_inst $register] [sta::sta_to_db_pin $pin]]
    }
    lappend read_buffers {*}$buffers
}
if {[llength $read_buffers]} {
    remove_buffers $read_buffers
}
puts "place: [llength $read_registers] SRAM read-data registers, [llength $read_buffers] buffers before them removed"

# Collect the rows and the sites already held
# Rows keep the macro halo clear, and the soft blockage over a bank channel
# is open to these registers.
set site_pitch [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set held [dict create]
proc hold_span {left bottom right top} {
    global rows held
    foreach row $rows {
        lassign $row row_y row_left row_right
        if {$row_y >= $bottom && $row_y < $top && $left < $row_right && $row_left < $right} {
            dict lappend held $row_y [list $left $right]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    hold_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    hold_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Return the row and site nearest a point where a cell of the width fits
proc nearest_site {x y width} {
    global rows held site_pitch row_pitch
    set sites [expr {int(ceil(double($width) / $site_pitch))}]
    set best {}
    foreach row $rows {
        lassign $row row_y row_left row_right orient
        set dy [expr {abs($row_y + $row_pitch / 2 - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        set spans [lsort -integer -index 0 [expr {[dict exists $held $row_y] ? [dict get $held $row_y] : {}}]]
        lappend spans [list $row_right $row_right]
        set wanted [expr {int(round(double($x - $width / 2 - $row_left) / $site_pitch))}]
        set first 0
        foreach span $spans {
            lassign $span span_left span_right
            set span_left [expr {min($span_left, $row_right)}]
            set last [expr {($span_left - $row_left) / $site_pitch - $sites}]
            set site [expr {min(max($wanted, $first), $last)}]
            if {$site >= $first} {
                set cell_x [expr {$row_left + $site * $site_pitch}]
                set distance [expr {abs($cell_x + $width / 2 - $x) + $dy}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $cell_x $row_y $orient]
                }
            }
            if {$span_left == $row_right} break
            set first [expr {max($first, int(ceil(double($span_right - $row_left) / $site_pitch)))}]
        }
    }
    if {$best eq ""} {
        error "place: no free site near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    lrange $best 1 end
}

# Place each read-data register against its pin
# Each register is put on the free site nearest its SRAM pin and held there
# (FIRM). Legalization would have to move a register that stands off the
# site grid, and it keeps the cells that it moves out of the soft blockage
# over a bank channel, which took most registers out of the channels.
set farthest 0.0
foreach read $read_registers {
    lassign $read register pin
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$register getMaster] getWidth]
    lassign [nearest_site $pin_x $pin_y $width] cell_x cell_y orient
    $register setOrient $orient
    $register setLocation $cell_x $cell_y
    $register setPlacementStatus FIRM
    hold_span $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $row_pitch}]
    set distance [expr {double(abs($cell_x + $width / 2 - $pin_x) + abs($cell_y + $row_pitch / 2 - $pin_y)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "place: read-data registers placed, farthest %.1f um from its pin, limit %.1f um" \
    $farthest $read_register_max_distance]
if {$farthest > $read_register_max_distance} {
    error "place: a read-data register lies farther than $read_register_max_distance um from its pin"
}

# Put the tie cell of each tied-off SRAM pin beside it
# The soft blockage keeps a tie cell out of the channel otherwise.
set ties 0
set gap [expr {int(($macro_halo + 2.0) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $bank_master $table_master]} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set east [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 > $centre_x}]
        set x [expr {$east ? [$box xMax] + $gap : [$box xMin] - $gap}]
        foreach driver [[$iterm getNet] getITerms] {
            set tie [$driver getInst]
            if {$tie eq $inst || ![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
            $tie setLocation [expr {$east ? $x : $x - [[$tie getMaster] getWidth]}] $pin_y
            incr ties
        }
    }
}
puts "place: $ties tie cells moved beside their SRAM pins"

# Spare cell clusters
# The cluster search avoids only hard blockages, so each read-data register
# gets one while the clusters are placed.
set register_blockages {}
foreach read $read_registers {
    set box [[lindex $read 0] getBBox]
    lappend register_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
source flow/common/spares.tcl
foreach blockage $register_blockages {
    odb::dbBlockage_destroy $blockage
}

# Scan chains and the scan enable tree
source flow/common/scan_stitch.tcl
source flow/common/scan_enable_tree.tcl

# Buffer the ports, repair slew, load and fanout, then legalize
buffer_ports

# Keep the port buffers through every later repair
# Sign-off wants a buffer between each switching port and the logic. The
# hold repair at 150 MHz took the buffer of s_axis_tuser out and wired the
# port to three cells (run T33).
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            lappend port_buffers $cell
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            lappend port_buffers $cell
        }
    }
}
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers kept from repair"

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
