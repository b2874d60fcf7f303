# Hand-off view check

set views $::env(CHECK_VIEWS)
set tables $::env(CHECK_TABLES)
set out $::env(CHECK_OUT)
set step $::env(CHECK_STEP)
set grade $::env(CNR_GRADE)
set design cnr_top
file mkdir $out
set failed {}

# Hold the Liberty views to the routed block within 10 ps
# The checks come back exactly, and an output delay lies up to 5 ps off,
# where the load of the constraints falls between two points of its table.
set tolerance 0.010

# Set the pin sides and layers
set signal_pins {
    west Metal3 {s_axis_*}
    east Metal3 {m_axis_*}
    south Metal4 {clk rst_n scan_*}
}
set supply_layer TopMetal1
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set chip_layers {TopVia2 TopMetal2}
set keepout_fraction 0.2

# Set the clock period of each grade and mode
set periods [dict create 130 {func 7.69 shift 40.0} 150 {func 6.666 shift 40.0}]

# Name the views of this grade
# The functional constraints come once a grade, and the shift constraints
# and the Liberty views serve both grades.
proc sdc_view {folder mode {grade ""}} {
    if {$mode eq "func"} {
        return $folder/${::design}_func_[expr {$grade eq "" ? $::grade : $grade}].sdc
    }
    return $folder/${::design}_$mode.sdc
}

proc item {name ok detail} {
    puts "[expr {$ok ? {pass} : {FAIL}}]  $name: $detail"
    if {!$ok} {
        lappend ::failed $name
    }
}

proc finish {title} {
    if {[llength $::failed]} {
        puts "$title FAIL: [join [lsort -unique $::failed] {, }]"
        exit 1
    }
    puts "$title PASS"
    exit 0
}

# Stop at once where an input is missing
proc require_files {title paths} {
    set missing {}
    foreach path $paths {
        if {![file isfile $path] || [file size $path] == 0} {
            lappend missing $path
        }
    }
    item files [expr {![llength $missing]}] \
        [expr {[llength $missing] ? "missing [join $missing {, }]" : "[llength $paths] present"}]
    if {[llength $missing]} {
        finish $title
    }
}

# Run a reader and fail on any message it gives
proc read_quietly {name command} {
    utl::teeStringBegin
    set status [catch {uplevel #0 $command} message]
    set log [utl::teeStringEnd]
    set complaints [regexp -all -line {^\[(WARNING|ERROR|CRITICAL)} $log]
    item $name [expr {!$status && !$complaints}] \
        [expr {$status ? "stopped: $message" : "$complaints warnings or errors"}]
}

# Hold every line of a file to the statements that the reader takes
proc scan_statements {name path pattern known} {
    set source [open $path]
    set number 0
    set unread {}
    while {[gets $source line] >= 0} {
        incr number
        if {[regexp $pattern $line -> statement]} {
            if {$statement ne "" && $statement ni $known} {
                lappend unread "line $number: [string trim $line]"
            }
        } else {
            lappend unread "line $number: [string trim $line]"
        }
    }
    close $source
    item $name [expr {![llength $unread]}] \
        [expr {[llength $unread] ? "[llength $unread] unread, first [lindex $unread 0]" : "$number lines read"}]
}

# Copy the constraints without their driving cells, as for the views
proc view_constraints {path} {
    set source [open $::env(SDC_FILE)]
    set lines [split [read $source] "\n"]
    close $source
    set target [open $path w]
    puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $target
    return $path
}

# Measure the setup and hold of each input and the delays of each output
# An input's setup is its data delay less the capture clock delay plus the
# library setup, its hold the reverse plus the library hold, and an output's
# delay counts from the launching edge. None of them depends on the budgets.
proc port_figures {{corner ""}} {
    set scenes [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    set figures [dict create]
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach {kind side} {setup max hold min} {
            foreach end [find_timing_paths -from $port -path_delay $side {*}$scenes -group_path_count 1] {
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set clock [$end target_clk_delay]
                set value [expr {1e9 * ($kind eq "setup" ? $data - $clock + [$end margin] : $clock - $data + [$end margin])}]
                if {![dict exists $figures $name $kind] || $value > [dict get $figures $name $kind]} {
                    dict set figures $name $kind $value
                }
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach {kind side} {output_max max output_min min} {
            foreach end [find_timing_paths -to $port -path_delay $side {*}$scenes -group_path_count 1] {
                set value [expr {1e9 * [$end data_arrival_time]}]
                if {![dict exists $figures $name $kind]
                    || ($side eq "max" && $value > [dict get $figures $name $kind])
                    || ($side eq "min" && $value < [dict get $figures $name $kind])} {
                    dict set figures $name $kind $value
                }
            }
        }
    }
    return $figures
}

# Doctor a copy of the views for the self-test
# Each case spoils one view and names the item that must then fail.
proc rewrite {path pattern replacement} {
    set source [open $path]
    set text [read $source]
    close $source
    if {![regsub -line $pattern $text $replacement text]} {
        error "self-test: '$pattern' matches nothing in $path"
    }
    set target [open $path w]
    puts -nonewline $target $text
    close $target
}

if {$step eq "doctor"} {
    set case $::env(CHECK_CASE)
    set copy $out/views
    file delete -force $copy
    file mkdir $copy
    foreach path [glob $views/$design.lef $views/${design}_*.lib $views/${design}_*.sdc] {
        file copy $path $copy
    }
    file link -symbolic $copy/$design.v [file normalize $views/$design.v]
    switch -- $case {
        pin_layer {
            # Move one input stream pin to Metal2
            rewrite $copy/$design.lef {(PIN s_axis_tvalid\n(?:.*\n)*?\s+LAYER )Metal3} {\1Metal2}
            set expected "pin sides and layers"
        }
        top_metal {
            # Block a corner of TopMetal2
            rewrite $copy/$design.lef {^  OBS$} "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;"
            set expected "TopMetal2 empty"
        }
        setup_shift {
            # Add 50 ps to the first setup figure of one input at the slow corner
            set library $copy/${design}_slow.lib
            set source [open $library]
            set text [read $source]
            close $source
            if {![regexp -indices {pin\("s_axis_tvalid"\).*?setup_rising;.*?values\("([-0-9.]+),} $text whole value]} {
                error "self-test: no setup table of s_axis_tvalid in $library"
            }
            set old [string range $text {*}$value]
            set text [string replace $text {*}$value [format %.5f [expr {$old + 0.05}]]]
            set target [open $library w]
            puts -nonewline $target $text
            close $target
            set expected "setup slow"
        }
        run_on_number {
            # Run two numbers of a table row into one
            rewrite $copy/${design}_fast.lib {^( values\(")([-0-9.]+),([-0-9.]+),} {\1\2\3,}
            set expected "Liberty statements fast"
        }
        missing_view {
            # Leave the fast view out
            file delete $copy/${design}_fast.lib
            set expected files
        }
        unknown_attribute {
            # Add an attribute that the reader skips without a word
            rewrite $copy/${design}_slow.lib {^(    pin\("rst_n"\) \{)$} "\\1\n      input_signal_level : VDD;"
            set expected "Liberty statements slow"
        }
        sdc_source {
            # Leave a Tcl line in the constraints
            rewrite [sdc_view $copy func] {^(current_design .*)$} "\\1\nsource /opt/signoff/sdc.tcl"
            set expected "SDC statements"
        }
        sdc_grade {
            # Hand off the other grade's functional constraints
            set other [lindex [lsearch -all -inline -not [dict keys $periods] $grade] 0]
            file copy -force [sdc_view $copy func $other] [sdc_view $copy func]
            set expected "clock period"
        }
        sdc_reference {
            # Give the reference register its synthesis tag back
            set path [sdc_view $copy func]
            set source [open $path]
            set text [read $source]
            close $source
            set pattern {(-reference_pin \[get_pins \{[^\}]*)_reg((?:\[[0-9]+\])*)/}
            if {![regsub -all $pattern $text {\1\2$_DFF_P_/} text]} {
                error "self-test: no reference register in $path"
            }
            set target [open $path w]
            puts -nonewline $target $text
            close $target
            set expected "reference register"
        }
        default {
            error "self-test: unknown case $case"
        }
    }
    set target [open $out/expected.txt w]
    puts $target $expected
    close $target
    puts "self-test: $case doctored in $copy, expecting '$expected' to fail"
    exit 0
}

if {$step eq "block"} {
    # Time the routed block at one corner with its own parasitics
    set corner $::env(CORNERS)
    set database $::env(CHECK_DB)
    set spef $views/${design}_$corner.spef
    require_files "VIEWS block $corner $grade" [list $database $spef $::env(SDC_FILE)]
    read_db $database
    source flow/common/kit.tcl
    read_sdc [view_constraints $out/view_constraints_$corner.sdc]
    set_propagated_clock [all_clocks]
    read_quietly "SPEF read" [list read_spef $spef]
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # Write the ports, the outline and the figures
    set figures [port_figures]
    set table $tables/block_$corner.tsv
    set target [open $table w]
    puts $target "die [$die dx] [$die dy]"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[[$block findBTerm $name] getSigType] ni {POWER GROUND}} {
            puts $target "port $name [get_property $port direction]"
        }
    }
    dict for {name kinds} $figures {
        dict for {kind value} $kinds {
            puts $target [format "figure %s %s %.6f" $name $kind $value]
        }
    }
    close $target
    puts "block $corner: [dict size $figures] ports timed, written to $table"
    finish "VIEWS block $corner $grade"
}

if {$step eq "sdc"} {
    # Read one mode's constraints on the hand-off netlist
    set mode $::env(CHECK_MODE)
    set sdc [sdc_view $views $mode]
    set netlist $views/$design.v
    require_files "VIEWS sdc $mode $grade" [list $sdc $netlist]
    scan_statements "SDC statements" $sdc {^\s*(?:#.*|(\w+)\s.*|)$} \
        {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay set_load \
        set_driving_cell set_case_analysis set_timing_derate set_max_fanout current_design}
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach lef $::env(MACRO_LEFS) {
        if {[string match RM_* [file tail $lef]]} {
            read_lef $lef
        }
    }
    foreach library $::env(MACRO_LIBS_SLOW) {
        if {[string match RM_* [file tail $library]]} {
            read_liberty $library
        }
    }
    read_quietly "netlist read" [list read_verilog $netlist]
    read_quietly "netlist link" [list link_design $design]
    read_quietly "SDC read" [list read_sdc $sdc]

    # Compare the clock and the scan enable with the mode and grade
    set clock [get_clocks -quiet clk]
    set period [expr {[llength $clock] ? [sta::time_sta_ui [$clock period]] : "none"}]
    set expected [dict get $periods $grade $mode]
    item "clock period" [expr {$period ne "none" && abs($period - $expected) < 1e-6}] \
        [format "clk at %s ns in mode %s of grade %s, %s ns expected" \
            [expr {$period eq "none" ? $period : [format %.3f $period]}] $mode $grade $expected]
    set source [open $sdc]
    set text [read $source]
    close $source
    set held [regexp -line {^set_case_analysis 0 \[get_ports \{scan_en\}\]$} $text]
    item "scan enable" [expr {$held == ($mode eq "func")}] \
        [expr {$held ? "scan_en held at 0" : "scan_en free"}]

    # Hold the budgets' reference register to a name from the RTL
    # Synthesis tags each register's name with its cell kind ($_DFF_P_),
    # which the hand-off views drop.
    set tag {\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_}
    set found [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text]
    set pins [lsort -unique [lmap {whole pin} $found {set pin}]]
    set faults {}
    foreach pin $pins {
        if {[regexp $tag $pin]} {
            lappend faults "$pin has a synthesis tag"
        } elseif {![llength [get_pins -quiet $pin]]} {
            lappend faults "$pin is not in the netlist"
        }
    }
    if {[llength $pins] != 1} {
        lappend faults "[llength $pins] reference pins, one expected"
    }
    item "reference register" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [lindex $faults 0] : "budgets count from [lindex $pins 0]"}]

    # Find no synthesis tag in the netlist's names
    set source [open $netlist]
    set tags [regexp -all $tag [read $source]]
    close $source
    item "netlist names" [expr {!$tags}] "$tags names with a synthesis tag"
    finish "VIEWS sdc $mode $grade"
}

# Read the views in a trial chip with the kit's technology LEF
set lef $views/$design.lef
set libraries [dict create slow $views/${design}_slow.lib fast $views/${design}_fast.lib]
set block_tables [dict create slow $tables/block_slow.tsv fast $tables/block_fast.tsv]
require_files "VIEWS $grade" [concat [list $lef $::env(SDC_FILE)] [dict values $libraries] [dict values $block_tables]]
set kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $kit_lef/sg13g2_tech.lef
read_lef $kit_lef/sg13g2_stdcell.lef
read_quietly "LEF read" [list read_lef $lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    item "LEF macro" 0 "$lef has no macro $design"
    finish "VIEWS $grade"
}

# Read both Liberty views, each line held to the statements that they use
set liberty_statements {
    area base_type bit_from bit_to bit_width bus bus_type capacitance capacitive_load_unit cell cell_fall cell_rise
    clock comment current_unit data_type delay_model direction fall_capacitance fall_capacitance_range
    fall_constraint fall_transition index_1 index_2 input_threshold_pct_fall input_threshold_pct_rise
    is_macro_cell leakage_power_unit library library_features lu_table_template max_capacitance max_transition
    nom_process nom_temperature nom_voltage output_threshold_pct_fall output_threshold_pct_rise pg_pin pg_type
    pin pulling_resistance_unit related_pin rise_capacitance rise_capacitance_range rise_constraint
    rise_transition sdf_cond simulation slew_derate_from_library slew_lower_threshold_pct_fall
    slew_lower_threshold_pct_rise slew_upper_threshold_pct_fall slew_upper_threshold_pct_rise time_unit timing
    timing_model_type timing_sense timing_type type variable_1 variable_2 voltage_map voltage_name
    voltage_unit
}

# Hold table rows to whole numbers
# The reader finds a malformed number only once the cell is linked.
set number {-?\d+(?:\.\d+)?(?:e[-+]?\d+)?}
set liberty_line [string map [list NUMBERS "(?:$number,)*$number"] \
    {^\s*(?:(?:values\s*\()?"NUMBERS"\s*(?:,\s*\\|\);)|(?!values\s*\()([A-Za-z_]\w*)\s*[(:].*|\}|/\*.*\*/|)$}]
define_corners {*}[dict keys $libraries]
dict for {corner library} $libraries {
    scan_statements "Liberty statements $corner" $library $liberty_line $liberty_statements
    read_quietly "Liberty read $corner" [list read_liberty -corner $corner $library]
}

# Read the routed block's ports, outline and figures
set ports [dict create]
set block_figures [dict create]
dict for {corner table} $block_tables {
    set source [open $table]
    while {[gets $source line] >= 0} {
        switch -- [lindex $line 0] {
            die { lassign [lrange $line 1 2] die_width die_height }
            port { dict set ports [lindex $line 1] [lindex $line 2] }
            figure { dict set block_figures $corner [lindex $line 1] [lindex $line 2] [lindex $line 3] }
        }
    }
    close $source
}

# Place the block in a larger die
set chip_netlist $out/cnr_chip.v
set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set directions $base $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
set target [open $chip_netlist w]
puts $target "module cnr_chip ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $target "  [dict get $directions $base] $range$base;"
}
puts $target "  $design u_block ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
puts $target "endmodule"
close $target
read_quietly "chip netlist read" [list read_verilog $chip_netlist]
read_quietly "chip link" [list link_design cnr_chip]
if {"chip netlist read" in $failed || "chip link" in $failed} {
    finish "VIEWS $grade"
}
set margin 200.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
set instance [[ord::get_db_block] findInst u_block]
$instance setOrigin [expr {int($margin * $dbu)}] [expr {int($margin * $dbu)}]
$instance setPlacementStatus FIRM
set outline [$instance getBBox]
lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] left bottom right top
puts [format "chip: %s placed at %.2f %.2f um in a %.2f x %.2f um die" $design $margin $margin \
    [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

# Compare the outline with the routed die
item outline [expr {[$master getWidth] == $die_width && [$master getHeight] == $die_height}] \
    [format "%.3f x %.3f um in the LEF, %.3f x %.3f um routed" $width $height \
    [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]

# List shapes in chip coordinates, as {layer x0 y0 x1 y1}
proc placed_shapes {boxes} {
    lassign [$::instance getOrigin] x y
    lmap box $boxes {
        list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
    }
}

proc edges_touched {shape} {
    lassign $shape layer x0 y0 x1 y1
    set edges {}
    if {$x0 == $::left} { lappend edges west }
    if {$x1 == $::right} { lappend edges east }
    if {$y0 == $::bottom} { lappend edges south }
    if {$y1 == $::top} { lappend edges north }
    return $edges
}

set keepout_size [expr {int(round($keepout_fraction * ($right - $left)))}]
set keepout [list [expr {$right - $keepout_size}] [expr {$top - $keepout_size}] $right $top]
proc in_keepout {shape} {
    lassign $shape layer x0 y0 x1 y1
    lassign $::keepout kx0 ky0 kx1 ky1
    expr {$x1 > $kx0 && $y1 > $ky0 && $x0 < $kx1 && $y0 < $ky1}
}

# Hold each pin to its side and layer
set all_shapes {}
set pin_faults {}
set supply_faults {}
set lef_ports [dict create]
set supply_count 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        lappend shapes {*}[placed_shapes [$mpin getGeometry]]
    }
    lappend all_shapes {*}$shapes
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supply_count [llength $shapes]
        foreach shape $shapes {
            if {[lindex $shape 0] ne $supply_layer || [edges_touched $shape] ne "north" || [in_keepout $shape]} {
                lappend supply_faults "$name on [lindex $shape 0] at [edges_touched $shape]"
            }
        }
        continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
    set expected ""
    foreach {edge layer patterns} $signal_pins {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected [list $edge $layer]
            }
        }
    }
    if {$expected eq ""} {
        lappend pin_faults "$name has no side"
        continue
    }
    if {![llength $shapes]} {
        lappend pin_faults "$name has no shape"
    }
    foreach shape $shapes {
        set found [list [edges_touched $shape] [lindex $shape 0]]
        if {$found ne $expected} {
            lappend pin_faults "$name at {$found}, expected {$expected}"
        }
    }
}
item "pin sides and layers" [expr {![llength $pin_faults]}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] wrong, first [lindex $pin_faults 0]" \
        : "[dict size $lef_ports] signal pins on their edges"}]
item "supply pins" [expr {$supply_count > 0 && ![llength $supply_faults]}] \
    [expr {[llength $supply_faults] ? "[llength $supply_faults] wrong, first [lindex $supply_faults 0]" \
        : "$supply_count shapes on $supply_layer at the north edge, clear of the keep-out"}]

# Compare the pin lists of the LEF, both Liberty views and the routed block
proc compare_pins {name pins} {
    set wrong {}
    dict for {port direction} $::ports {
        if {![dict exists $pins $port]} {
            lappend wrong "$port missing"
        } elseif {[dict get $pins $port] ne $direction} {
            lappend wrong "$port [dict get $pins $port], routed $direction"
        }
    }
    foreach port [dict keys $pins] {
        if {![dict exists $::ports $port]} {
            lappend wrong "$port not routed"
        }
    }
    item "pins of $name" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] differ, first [lindex $wrong 0]" : "[dict size $pins] pins as routed"}]
}
compare_pins LEF $lef_ports
foreach corner [dict keys $libraries] {
    set pins [dict create]
    foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
        dict set pins [get_full_name $pin] [get_property $pin direction]
    }
    compare_pins "Liberty $corner" $pins
    set clock [get_lib_pins -quiet ${design}_$corner/$design/clk]
    set is_clock [expr {[llength $clock] && [get_property $clock is_clock]}]
    item "clock pin $corner" $is_clock [expr {$is_clock ? "clk is a clock pin" : "clk is no clock pin"}]
}

# Hold the obstructions to the block's layers, clear of the keep-out
set obstructions [placed_shapes [$master getObstructions]]
lappend all_shapes {*}$obstructions
set covered [dict create]
set obstruction_faults {}
foreach shape $obstructions {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top} {
        lappend obstruction_faults "$layer rectangle outside the outline"
    }
    if {[dict exists $covered $layer]} {
        foreach other [dict get $covered $layer] {
            lassign $other ox0 oy0 ox1 oy1
            if {$x1 > $ox0 && $ox1 > $x0 && $y1 > $oy0 && $oy1 > $y0} {
                lappend obstruction_faults "$layer rectangles overlap"
            }
        }
    }
    dict lappend covered $layer [list $x0 $y0 $x1 $y1]
}
set expected_area [expr {double($right - $left) * ($top - $bottom) - double($keepout_size) * $keepout_size}]
foreach layer $obstruction_layers {
    set area 0.0
    if {![dict exists $covered $layer]} {
        dict set covered $layer {}
    }
    foreach box [dict get $covered $layer] {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    if {$area != $expected_area} {
        lappend obstruction_faults [format "%s blocks %.0f um2 of %.0f" $layer [expr {$area / $dbu / $dbu}] \
            [expr {$expected_area / $dbu / $dbu}]]
    }
}
foreach layer [dict keys $covered] {
    if {$layer ni $obstruction_layers} {
        lappend obstruction_faults "obstructions on $layer"
    }
}
item obstructions [expr {![llength $obstruction_faults]}] \
    [expr {[llength $obstruction_faults] ? "[llength $obstruction_faults] faults, first [lindex $obstruction_faults 0]" \
        : "[join $obstruction_layers {, }] blocked over the outline less the keep-out"}]

# Hold the keep-out and TopMetal2 empty
set in_keepout 0
set on_chip_layers 0
foreach shape $all_shapes {
    incr in_keepout [in_keepout $shape]
    incr on_chip_layers [expr {[lindex $shape 0] in $chip_layers}]
}
item keep-out [expr {!$in_keepout}] [format "%d shapes in the %.2f um square at the northeast corner" \
    $in_keepout [expr {$keepout_size / double($dbu)}]]
item "TopMetal2 empty" [expr {!$on_chip_layers}] "$on_chip_layers shapes on [join $chip_layers { or }]"

# Time the views as the chip sees them
# Each port is wired straight to the block's pin, and the constraints are
# the block's, derates included. The views carry the derates in their
# checks but not in their output delays, which the chip derates as it does
# its own cells. The clock is propagated as in the chip, because the timer
# moves an ideal clock by the views' clock tree paths.
read_sdc [view_constraints $out/view_constraints.sdc]
set_propagated_clock [all_clocks]
foreach corner [dict keys $libraries] {
    set figures [port_figures $corner]
    set expected [dict get $block_figures $corner]
    foreach kind {setup hold output_max output_min} {
        set compared 0
        set worst 0.0
        set misses {}
        foreach name [lsort -unique [concat [dict keys $expected] [dict keys $figures]]] {
            set routed [expr {[dict exists $expected $name $kind] ? [dict get $expected $name $kind] : ""}]
            set modelled [expr {[dict exists $figures $name $kind] ? [dict get $figures $name $kind] : ""}]
            if {$routed eq "" && $modelled eq ""} continue
            incr compared
            if {$routed eq "" || $modelled eq ""} {
                lappend misses "$name [expr {$routed eq {} ? {only in the Liberty} : {missing in the Liberty}}]"
                continue
            }
            set difference [expr {$modelled - $routed}]
            if {abs($difference) > abs($worst)} {
                set worst $difference
            }
            if {abs($difference) > $tolerance} {
                lappend misses [format "%s %.3f ns against %.3f routed" $name $modelled $routed]
            }
        }
        item "$kind $corner" [expr {$compared > 0 && ![llength $misses]}] \
            [format "%d ports, worst difference %+.4f ns%s" $compared $worst \
                [expr {[llength $misses] ? ", [llength $misses] off, first [lindex $misses 0]" : ""}]]
    }
}
finish "VIEWS $grade"
