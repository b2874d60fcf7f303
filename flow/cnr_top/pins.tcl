# Top level pins

# Keep each group on its own edge, clear of the band on the west edge and of
# the keep-out on the east edge
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set keepout_bottom [expr {$die_top - $keepout_size}]
set band_bottom [expr {[$core yMax] / double($dbu) - $bank_width}]
set edge_ranges [dict create \
    west [format "left:%.2f-%.2f" $core_bottom [expr {$band_bottom - $macro_halo}]] \
    east [format "right:%.2f-%.2f" $core_bottom [expr {$keepout_bottom - $macro_halo}]] \
    south [format "bottom:%.2f-%.2f" $core_left $core_right]]
foreach {edge patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    puts "pins: [llength $names] on the $edge edge"
    set_io_pin_constraint -pin_names $names -region [dict get $edge_ranges $edge]
}

# Place them by the cells they reach
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude top:* \
    -exclude [format "left:%.2f-%.2f" $band_bottom $die_top] \
    -exclude [format "right:%.2f-%.2f" $keepout_bottom $die_top]
