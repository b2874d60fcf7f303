# Top level power grid

read_db $::env(BUILD_DIR)/floorplan.odb
source flow/common/kit.tcl
source flow/cnr_top/settings.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc to_dbu {value} {
    expr {int(round($value * $::dbu))}
}

# Macro supply pin shapes on one layer, as {pin {x0 y0 x1 y1} ...} in microns
proc supply_shapes {inst layer_name} {
    set shapes {}
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
                set rect [$box getBox]
                $transform apply $rect
                lappend shapes [$mterm getName] [list [microns [$rect xMin]] [microns [$rect yMin]] \
                    [microns [$rect xMax]] [microns [$rect yMax]]]
            }
        }
    }
    return $shapes
}

# Connect the supplies
# The SRAMs' array supply is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the macros
set srams {}
set engines {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name in [list $bank_master $table_master]} { lappend srams $inst }
    if {$master_name eq $engine_master} { lappend engines $inst }
}
puts "pdn: [llength $srams] SRAMs, [llength $engines] engines"

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set keepout_left [expr {[microns [[$block getDieArea] xMax]] - $keepout_size}]

# Collect the spans that need a TopMetal1 stripe
# Each supply pin of a turned SRAM is a set of Metal4 rows. A stripe of its
# net must cross every row, so it lies within the span that they share.
set half [expr {$stripe_width / 2.0}]
set needs {}
foreach inst $srams {
    set spans {}
    foreach {pin shape} [supply_shapes $inst Metal4] {
        lassign $shape x0 y0 x1 y1
        if {[dict exists $spans $pin]} {
            lassign [dict get $spans $pin] low high
            dict set spans $pin [list [expr {max($low, $x0)}] [expr {min($high, $x1)}]]
        } else {
            dict set spans $pin [list $x0 $x1]
        }
    }
    dict for {pin span} $spans {
        lassign $span low high
        set net [expr {$pin eq "VSS!" ? "VSS" : "VDD"}]
        if {$high - $low < $stripe_width} {
            error "pdn: the $pin span of [$inst getName] is narrower than a stripe"
        }
        lappend needs [list [expr {$high - $low}] [expr {$low + $half}] [expr {$high - $half}] $net [$inst getName] $pin]
    }
}

# Ask for a stripe of each net over every stretch of rows
# The rails of a row piece between two macros reach the grid only through
# stripes that cross that piece.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set span [list [microns [$box xMin]] [microns [$box xMax]]]
    if {$span ni $row_spans} { lappend row_spans $span }
}
foreach span $row_spans {
    lassign $span low high
    foreach net {VDD VSS} {
        lappend needs [list [expr {$high - $low}] [expr {$low + $half + $stripe_spacing_min}] \
            [expr {$high - $half - $stripe_spacing_min}] $net row [format %.2f-%.2f $low $high]]
    }
}

# Place the stripes that the macros need, narrowest span first
set clearance [expr {$stripe_width + $stripe_spacing_min}]
set stripes {}
proc stripe_fits {centre} {
    foreach stripe $::stripes {
        if {abs([lindex $stripe 0] - $centre) < $::clearance - 1e-6} { return 0 }
    }
    return 1
}
foreach need [lsort -real -index 0 $needs] {
    lassign $need width low high net inst pin
    set served 0
    foreach stripe $stripes {
        lassign $stripe centre stripe_net
        if {$stripe_net eq $net && $centre >= $low && $centre <= $high} { set served 1 }
    }
    if {$served} continue
    set middle [expr {($low + $high) / 2.0}]
    set chosen ""
    for {set step 0} {$step <= ($high - $low) / 0.02} {incr step} {
        foreach sign {1 -1} {
            set centre [expr {round(($middle + $sign * $step * 0.01) / 0.01) * 0.01}]
            if {$centre < $low || $centre > $high} continue
            if {[stripe_fits $centre]} { set chosen $centre; break }
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} {
        error "pdn: no room for a $net stripe for $inst $pin"
    }
    lappend stripes [list $chosen $net]
}
puts "pdn: [llength $stripes] stripes placed for SRAM supply pins and row pieces"

# Fill the gaps between stripes
# Nets alternate from the stripe on the west side of each gap.
set first_centre [expr {$core_left + $half + $stripe_spacing_min}]
set last_centre [expr {$core_right - $half - $stripe_spacing_min}]
set ordered [lsort -real -index 0 $stripes]
set bounds [concat [list [list [expr {$first_centre - $stripe_pitch_max}] VSS]] $ordered \
    [list [list [expr {$last_centre + $stripe_pitch_max}] VSS]]]
set filled {}
foreach left [lrange $bounds 0 end-1] right [lrange $bounds 1 end] {
    lassign $left left_centre net
    lassign $right right_centre
    set from [expr {max($left_centre, $first_centre - $clearance)}]
    set to [expr {min($right_centre, $last_centre + $clearance)}]
    set count [expr {int(ceil(($to - $from) / $stripe_pitch_max)) - 1}]
    if {$count > 0 && ($to - $from) / ($count + 1.0) < $clearance} {
        incr count -1
    }
    for {set index 1} {$index <= $count} {incr index} {
        set centre [expr {round(($from + ($to - $from) * $index / ($count + 1.0)) / 0.01) * 0.01}]
        set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        lappend filled [list $centre $net]
    }
}
set stripes [lsort -real -index 0 [concat $stripes $filled]]

# Move fill stripes off the SRAM edges
# A stripe that hangs a few microns over a macro gets no via there, so it
# is shifted to one side where the spacing allows.
set edges {}
foreach inst $srams {
    lappend edges [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}
foreach stripe $filled {
    lassign $stripe centre net
    set edge [lsearch -inline -real -bisect [lsort -real $edges] [expr {$centre + $half}]]
    if {$edge eq "" || abs($centre - $edge) >= $half} continue
    set index [lsearch -exact $stripes $stripe]
    set others [lreplace $stripes $index $index]
    set west [expr {$edge - $half - $centre}]
    set east [expr {$edge + $half - $centre}]
    foreach shift [expr {abs($west) < abs($east) ? [list $west $east] : [list $east $west]}] {
        set moved [expr {round(($centre + $shift) / 0.01) * 0.01}]
        set clear 1
        foreach other $others {
            if {abs([lindex $other 0] - $moved) < $clearance - 1e-6} { set clear 0 }
        }
        if {$clear} {
            set stripes [lsort -real -index 0 [concat $others [list [list $moved $net]]]]
            break
        }
    }
}

foreach left [lrange $stripes 0 end-1] right [lrange $stripes 1 end] {
    if {[lindex $right 0] - [lindex $left 0] < $clearance - 1e-6} {
        error "pdn: stripes at [lindex $left 0] and [lindex $right 0] are too close"
    }
}
puts "pdn: [llength $stripes] TopMetal1 stripes, [llength $filled] of them fill"

# Build the core grid
# Metal5 stays off the cell rows, where a strap of either net blocks the
# rails' via stacks to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Add one TopMetal1 stripe at each centre
# A strap's offset places its centre line, not its lower edge.
set core_width [expr {$core_right - $core_left}]
foreach stripe $stripes {
    lassign $stripe centre net
    add_pdn_stripe -grid core -layer $stripe_layer -width $stripe_width -pitch $core_width \
        -offset [expr {$centre - $core_left}] -number_of_straps 1 -nets $net -extend_to_boundary
}
# Keep the rail via stacks narrow, since each one blocks Metal2 to Metal4
add_pdn_connect -grid core -layers [list Metal1 $stripe_layer] -max_columns $rail_via_columns

# Lay Metal5 straps on the SRAMs' supply rows
# Each strap lies on a Metal4 row of its own net, so the via stacks to the
# other net's rows stay clear of it. The rows are not evenly spaced across a
# macro, so every strap is placed on a row found in the pin shapes: every
# strap_row_step-th power row, and the ground row above it.
foreach inst $srams {
    set power_rows {}
    set ground_rows {}
    foreach {pin shape} [supply_shapes $inst Metal4] {
        lassign $shape x0 y0 x1 y1
        set centre [expr {($y0 + $y1) / 2.0}]
        if {$pin eq "VSS!"} { lappend ground_rows $centre } else { lappend power_rows $centre }
    }
    set ground_rows [lsort -real -unique $ground_rows]
    set inst_box [$inst getBBox]
    set inst_bottom [microns [$inst_box yMin]]
    set inst_top [microns [$inst_box yMax]]
    set grid_name sram_[$inst getId]
    define_pdn_grid -name $grid_name -macro -instances [list "^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]\$"] \
        -voltage_domains CORE -starts_with POWER
    set straps 0
    foreach power_y [lsort -real -unique $power_rows] {
        if {$straps % $strap_row_step == 0} {
            foreach ground_y $ground_rows {
                if {$ground_y > $power_y} break
            }
            foreach {net y} [list VDD $power_y VSS $ground_y] {
                if {$y + $strap_width / 2.0 > $inst_top} continue
                add_pdn_stripe -grid $grid_name -layer $strap_layer -width $strap_width -pitch [expr {$inst_top - $inst_bottom}] \
                    -offset [expr {$y - $inst_bottom}] -number_of_straps 1 -nets $net
            }
        }
        incr straps
    }
    add_pdn_connect -grid $grid_name -layers [list Metal4 $strap_layer]
    add_pdn_connect -grid $grid_name -layers [list Metal4 $stripe_layer]
    add_pdn_connect -grid $grid_name -layers [list $strap_layer $stripe_layer]
}

# Join the engines' Metal5 straps
define_pdn_grid -name engine -macro -cells [list $engine_master] -voltage_domains CORE
add_pdn_connect -grid engine -layers [list Metal5 $stripe_layer]

pdngen -skip_trim -dont_add_pins

# Snap the grid's shapes to the manufacturing grid
# A stripe under the keep-out stops one spacing short of the blockage, whose
# lower edge is a fifth of the die width and lies off the grid. Such an edge
# is moved inward to the next grid point.
set grid_step [$tech getManufacturingGrid]
set snapped 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set x0 [expr {int(ceil(double([$box xMin]) / $grid_step)) * $grid_step}]
            set y0 [expr {int(ceil(double([$box yMin]) / $grid_step)) * $grid_step}]
            set x1 [expr {int(floor(double([$box xMax]) / $grid_step)) * $grid_step}]
            set y1 [expr {int(floor(double([$box yMax]) / $grid_step)) * $grid_step}]
            if {[list $x0 $y0 $x1 $y1] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
            odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 [$box getWireShapeType] [$box getDirection]
            odb::dbSBox_destroy $box
            incr snapped
        }
    }
}
puts "pdn: $snapped grid shapes snapped to the manufacturing grid"

# Add the supply pins
# Supply enters only at the north edge, where the pad ring's supply pads
# abut, so each stripe that reaches the edge gets a short pin there.
set die_top [microns [[$block getDieArea] yMax]]
set pin_bottom [expr {$die_top - $supply_pin_length}]
set layer [$tech findLayer $stripe_layer]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set count 0
    foreach stripe $stripes {
        lassign $stripe centre net_of_stripe
        if {$net_of_stripe ne $net_name || $centre + $half > $keepout_left} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [to_dbu [expr {$centre - $half}]] [to_dbu $pin_bottom] \
            [to_dbu [expr {$centre + $half}]] [to_dbu $die_top]
        $bpin setPlacementStatus FIRM
        incr count
    }
    puts "pdn: $count $net_name pins on the north edge"
}

write_db $build/pdn.odb
