# Top level floorplan

source flow/common/kit.tcl
source flow/cnr_top/settings.tcl

# Read the netlist
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC_FILE)

# Take out the synthesis buffer trees, which placement rebuilds by location
remove_buffers

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc to_dbu {value} {
    expr {int(round($value * $::dbu))}
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# Order instances by the first index in their names
proc instances_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match $pattern [$inst getName]]} continue
        regexp {(\d+)} [$inst getName] -> index
        if {![info exists index]} { set index 0 }
        lappend found [list $index [$inst getName] $inst]
        unset index
    }
    lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

proc cell_area {pattern} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        if {$pattern ne "*" && ![string match $pattern [$inst getName]]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Find the macros
set ring_banks [instances_of $bank_master *u_ring_bank*]
set xpose_banks [instances_of $bank_master *u_xpose_bank*]
set banks [concat $ring_banks $xpose_banks]
set table [lindex [instances_of $table_master *u_phase_ram*] 0]
set engines [instances_of $engine_master *]
puts "floorplan: [llength $ring_banks] ring banks, [llength $xpose_banks] transpose banks, [llength $engines] engines"
if {[llength $ring_banks] != 4 || [llength $xpose_banks] != 4 || $table eq ""} {
    error "floorplan: expected four ring banks, four transpose banks and the phase table"
}
if {[llength $engines] != $engine_count || $engine_count != 2} {
    error "floorplan: the floorplan places two engines, and the netlist has [llength $engines] of $engine_master"
}

# Compare the measured cell areas with the sizing settings
# The top's cells are counted in its netlist and the engine's in its own
# synthesized netlist, by the cell sizes in the LEF.
set measured_top [cell_area *]
set engine_netlist [file join [file dirname $build] $engine_master synth.v]
set measured_engine 0.0
if {[file exists $engine_netlist]} {
    set counts [dict create]
    set netlist [open $engine_netlist]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(sg13g2_\w+)\s} $line -> cell]} { dict incr counts $cell }
    }
    close $netlist
    dict for {cell count} $counts {
        set master [[ord::get_db] findMaster $cell]
        set measured_engine [expr {$measured_engine + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set measured_sram 0.0
foreach inst [concat $banks [list $table]] {
    set master [$inst getMaster]
    set measured_sram [expr {$measured_sram + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {abs($measured_sram - $sram_area) > 1.0} {
    error "floorplan: SRAM area is [format %.0f $measured_sram] um2 in the LEF, $sram_area in the settings"
}
puts [format "floorplan: cells of the top %.0f um2 and of an engine %.0f um2 in the netlists, %.0f and %.0f in the sizing (%s)" \
    $measured_top $measured_engine $cell_area_top $cell_area_engine $cell_area_source]
if {$measured_engine > 0} {
    set measured_width [outline_width [expr {$measured_top + $engine_count * $measured_engine + $sram_area}]]
    puts [format "floorplan: the measured areas would give a die %.0f um wide at %.0f%%" \
        $measured_width [expr {100 * $target_utilization}]]
}
puts [format "floorplan: die %.2f x %.2f um, keep-out %.2f um, utilization %.2f%% at the outline" \
    $die_width $die_height $keepout_size [expr {100.0 * $outline_utilization}]]

# Create the outline
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_top}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Give every tie load its own tie cell
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Block the keep-out on every layer
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_bottom [expr {$die_height - $keepout_size}]
set keepout_box [list [to_dbu $keepout_left] [to_dbu $keepout_bottom] [to_dbu $die_width] [to_dbu $die_height]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$keepout_box
}

# Place the bank band
#
# West banks turn R90 and east banks R270, so each pair has its pins on the
# channel between them. The channels share what the banks and gaps leave.
set bank_span_x $bank_height
set bank_span_y $bank_width
set band_bottom [expr {$core_top - $bank_span_y}]
set band_room [expr {$keepout_left - $bank_keepout_gap - $core_left - 8 * $bank_span_x - 3 * $bank_back_gap}]
set bank_channel [snap [expr {$band_room / 4.0}] $site_width]
set band_width_min [expr {(8 * $bank_span_x + 4 * $bank_channel_min + 3 * $bank_back_gap + $bank_keepout_gap \
    + $core_margin_x) / (1.0 - $keepout_fraction)}]
puts [format "floorplan: bank channels %.2f um wide, the band needs a die %.0f um wide" $bank_channel $band_width_min]
if {$bank_channel < $bank_channel_min} {
    error "floorplan: bank channels of $bank_channel um are under $bank_channel_min um"
}
set x $core_left
set channels {}
set back_gaps {}
foreach {west east} $banks {
    place_macro -macro_name [$west getName] -location [list $x $band_bottom] -orientation R90 -exact
    set channel_left [expr {$x + $bank_span_x}]
    set x [expr {$channel_left + $bank_channel}]
    lappend channels [list $channel_left $x]
    place_macro -macro_name [$east getName] -location [list $x $band_bottom] -orientation R270 -exact
    set x [expr {$x + $bank_span_x}]
    lappend back_gaps [list $x [expr {$x + $bank_back_gap}]]
    set x [expr {$x + $bank_back_gap}]
}
set band_right [lindex $back_gaps end 0]
set back_gaps [lreplace $back_gaps end end [list $band_right $keepout_left]]

# Place the engines and the phase table
#
# The second engine is mirrored so that both have their phase pins on the
# table. The table turns R270, pins west toward the first engine, and is
# centred on the engines' phase pins.
set engine_master_object [[lindex $engines 0] getMaster]
set engine_width [microns [$engine_master_object getWidth]]
set engine_height [microns [$engine_master_object getHeight]]
set table_span_x $table_height
set table_span_y $table_width

set west_area 0.0
foreach unit $west_units { set west_area [expr {$west_area + [cell_area "${unit}*"]}] }
set east_area 0.0
foreach unit $east_units { set east_area [expr {$east_area + [cell_area "${unit}*"]}] }
if {$west_area > 0 && $east_area > 0} {
    set west_strip_share [expr {$west_area / ($west_area + $east_area)}]
    puts [format "floorplan: west strip share %.2f from %.0f and %.0f um2 of cells" $west_strip_share $west_area $east_area]
} else {
    puts [format "floorplan: west strip share %.2f from the settings" $west_strip_share]
}

set group_width [expr {2 * $engine_width + $table_span_x + $table_pin_gap + $table_back_gap}]
set strip_room [expr {$core_right - $core_left - $group_width}]
set engine0_x [snap [expr {$core_left + $west_strip_share * $strip_room}] $site_width]
if {[info exists west_strip_fixed]} {
    puts [format "floorplan: west strip held at %.2f um, against %.2f um from the share" \
        $west_strip_fixed [expr {$engine0_x - $core_left}]]
    set engine0_x [snap [expr {$core_left + $west_strip_fixed}] $site_width]
}
set engine_y [expr {$core_bottom + $south_strip}]
set table_x [expr {$engine0_x + $engine_width + $table_pin_gap}]
set engine1_x [snap [expr {$table_x + $table_span_x + $table_back_gap}] $site_width]
set switch_strip [expr {$band_bottom - $engine_y - $engine_height}]
puts [format "floorplan: engines %.2f x %.2f um, west strip %.2f um, east strip %.2f um, switch strip %.2f um" \
    $engine_width $engine_height [expr {$engine0_x - $core_left}] \
    [expr {$core_right - $engine1_x - $engine_width}] $switch_strip]
if {$switch_strip < 2 * $macro_halo || $engine0_x < $core_left || $engine1_x + $engine_width > $core_right} {
    error "floorplan: the engines do not fit below the band"
}

set phase_low {}
set phase_high {}
foreach mterm [$engine_master_object getMTerms] {
    if {![string match phase_* [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend phase_low [microns [$box yMin]]
            lappend phase_high [microns [$box yMax]]
        }
    }
}
if {[llength $phase_low]} {
    set phase_centre [expr {([tcl::mathfunc::min {*}$phase_low] + [tcl::mathfunc::max {*}$phase_high]) / 2.0}]
} else {
    set phase_centre [expr {$engine_height / 2.0}]
}
set table_y [expr {$engine_y + $phase_centre - $table_span_y / 2.0}]
set table_y [expr {min(max($table_y, $core_bottom), $band_bottom - $macro_halo - $table_span_y)}]

place_macro -macro_name [[lindex $engines 0] getName] -location [list $engine0_x $engine_y] -orientation R0 -exact
place_macro -macro_name [[lindex $engines 1] getName] -location [list $engine1_x $engine_y] -orientation MY -exact
place_macro -macro_name [$table getName] -location [list $table_x [snap $table_y 0.01]] -orientation R270 -exact

# Check which side the macro pins face
proc pin_side {inst pattern} {
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 - $centre_x}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 - $centre_y}]
        incr count
    }
    set dx [expr {$sum_x / $count / ([$box xMax] - [$box xMin])}]
    set dy [expr {$sum_y / $count / ([$box yMax] - [$box yMin])}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

foreach {west east} $banks {
    if {[pin_side $west A_ADDR*] ne "east" || [pin_side $east A_ADDR*] ne "west"} {
        error "floorplan: bank pair [$west getName] and [$east getName] does not face its channel"
    }
}
foreach engine $engines {
    puts "floorplan: [$engine getName] [$engine getOrient], load pins [pin_side $engine load_*], phase pins [pin_side $engine phase_*]"
}
if {[pin_side [lindex $engines 0] phase_*] ne "east" || [pin_side [lindex $engines 1] phase_*] ne "west"} {
    error "floorplan: the engines' phase pins do not face the table"
}
foreach inst [concat $banks [list $table] $engines] {
    $inst setPlacementStatus FIRM
}

# Cut the rows under the macros and the keep-out
# Row pieces narrower than row_min_width could not take a stripe of each
# supply net, so they are dropped.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
set keepout_row_left [to_dbu [expr {$keepout_left - $macro_halo}]]
set keepout_row_bottom [to_dbu [expr {$keepout_bottom - $macro_halo}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_row_bottom || [$box xMax] <= $keepout_row_left} continue
    set site [$row getSite]
    set site_count [expr {($keepout_row_left - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$site_count * [$site getWidth] >= [to_dbu $row_min_width]} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $site_count [$site getWidth]
    }
}

# Keep cells out of the gaps behind the bank pairs
foreach gap $back_gaps {
    lassign $gap left right
    odb::dbBlockage_create $block [to_dbu $left] [to_dbu $band_bottom] [to_dbu $right] [to_dbu $core_top]
}

# Keep the placer's logic out of the bank channels
# A full channel leaves no room for the 180 or so signals that leave
# through its south end. The blockages are soft, so that placement can still
# put the read-data registers beside their pins and legalize them there.
foreach channel $channels {
    lassign $channel left right
    set blockage [odb::dbBlockage_create $block [to_dbu [expr {$left + $macro_halo}]] [to_dbu $band_bottom] \
        [to_dbu [expr {$right - $macro_halo}]] [to_dbu $core_top]]
    $blockage setSoft
}

# Place the pins
source flow/cnr_top/pins.tcl

# Swap flops for scan flops before the grid
source flow/common/scan_swap.tcl

# Report
report_design_area
write_db $build/floorplan.odb
