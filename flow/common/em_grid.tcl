# Supply grid currents on the workload

read_db $::env(BUILD_DIR)/eco.odb
set corner $::env(EM_CORNER)
set ::env(CORNERS) $corner
source flow/common/kit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(EM_OUT)
file mkdir $out_dir
set volts [dict get {typ 1.2 fast 1.32} $corner]

# Give every instance its power on the workload
# The powers come from the power session at the same corner, and an engine
# of the top takes the power of the engine's own analysis (EM_MACRO_POWER).
proc read_powers {path} {
    set powers [dict create]
    set stream [open $path]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
            error "em_grid: unparsed power line in $path: $line"
        }
        dict set powers {*}$fields
    }
    close $stream
    return $powers
}
set powers [read_powers $::env(EM_POWER)]
if {[info exists ::env(EM_MACRO_POWER)]} {
    dict for {name watts} [read_powers $::env(EM_MACRO_POWER)] {
        if {![dict exists $powers $name]} { error "em_grid: no instance $name" }
        dict set powers $name $watts
        puts "em_grid: $name takes [format %.2f [expr {$watts * 1e3}]] mW"
    }
}
set total 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $powers $name]} { error "em_grid: no power for instance $name" }
    set_pdnsim_inst_power -inst $name -power [dict get $powers $name]
    set total [expr {$total + [dict get $powers $name]}]
}
if {[dict size $powers] != [llength [$block getInsts]]} { error "em_grid: the power file names other instances" }
set stream [open $out_dir/power.csv w]
puts $stream "corner,volts,total_w"
puts $stream "$corner,$volts,$total"
close $stream
puts "em_grid: [dict size $powers] instances, [format %.2f [expr {$total * 1e3}]] mW"

# Write the sources of each net
# An engine is fed where the top's via arrays land on its pins, which
# EM_FEEDS_VDD.csv and EM_FEEDS_VSS.csv give. The top is fed at its own
# supply pins.
proc write_sources {net_name voltage path} {
    set stream [open $path w]
    if {[info exists ::env(EM_FEEDS)]} {
        set feeds [open $::env(EM_FEEDS)_$net_name.csv]
        gets $feeds
        while {[gets $feeds line] >= 0} {
            lassign [split $line ,] x y size
            puts $stream "$x, $y, $size, $voltage"
        }
        close $feeds
    } else {
        foreach port [[[ord::get_db_block] findNet $net_name] getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
                    set size [expr {min([$box getDX], [$box getDY]) / double($::dbu)}]
                    puts $stream "$x, $y, $size, $voltage"
                }
            }
        }
    }
    close $stream
}

# Solve each net
foreach {net_name voltage} [list VDD $volts VSS 0] {
    write_sources $net_name $voltage $out_dir/$net_name.sources
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.sources -enable_em \
        -em_outfile $out_dir/$net_name.current.csv -voltage_file $out_dir/$net_name.voltage.csv
}

# Write the shapes of the grid
# A via array is written with its cut count, which the check divides its
# current by.
set stream [open $out_dir/shapes.csv w]
puts $stream "net,layer,kind,x0_um,y0_um,x1_um,y1_um,cuts"
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            set rect [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            if {![$box isVia]} {
                puts $stream [join [list $net_name [[$box getTechLayer] getName] wire {*}$rect 0] ,]
                continue
            }
            set via [$box getBlockVia]
            if {$via ne "NULL" && [$via hasParams]} {
                set params [$via getViaParams]
                set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                set cut_layer [[$params getCutLayer] getName]
            } else {
                if {$via eq "NULL"} { set via [$box getTechVia] }
                set cuts 0
                foreach shape [$via getBoxes] {
                    if {[[$shape getTechLayer] getType] eq "CUT"} {
                        incr cuts
                        set cut_layer [[$shape getTechLayer] getName]
                    }
                }
            }
            puts $stream [join [list $net_name $cut_layer cut {*}$rect $cuts] ,]
        }
    }
}

# Write the supply pins of the macros, which the solver takes as wires
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} continue
                set rect [$box getBox]
                $transform apply $rect
                puts $stream [join [list [$net getName] [[$box getTechLayer] getName] pin \
                    [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
                    [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}] 0] ,]
            }
        }
    }
}
close $stream
puts "em_grid: results in $out_dir"
