# Supply feeds of each engine

# The top feeds an engine through the via arrays that join its own grid to
# the engine's supply pins. Each array is written in the engine's
# coordinates, as centre and smaller side in microns, one file a net and
# engine, for the engine's own grid analysis.
read_db $::env(BUILD_DIR)/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feeds_dir $::env(EM_FEEDS_DIR)
file mkdir $feeds_dir

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set engines [open $feeds_dir/engines.csv w]
puts $engines "instance,feeds"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cnr_engine"} continue
    set inst_name [string map {\\ {} [ {} ] {} . _} [$inst getName]]
    puts $engines "[$inst getName],$inst_name"

    # Map the top's shapes into the engine
    set to_engine [$inst getTransform]
    $to_engine invert

    foreach net_name {VDD VSS} {
        set pins {}
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} { lappend pins [[$box getTechLayer] getName] [$box getBox] }
            }
        }

        set count 0
        set out [open $feeds_dir/${inst_name}_$net_name.csv w]
        puts $out "x_um,y_um,size_um"
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                set rect [$box getBox]
                $to_engine apply $rect
                set lands 0
                foreach {layer pin} $pins {
                    if {$layer eq [[$via getBottomLayer] getName] && [overlaps $rect $pin]} { set lands 1 }
                }
                if {!$lands} continue
                set x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
                set y [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
                set size [expr {min([$rect dx], [$rect dy]) / double($dbu)}]
                puts $out [format "%.3f,%.3f,%.3f" $x $y $size]
                incr count
            }
        }
        close $out
        puts "em_feeds: $inst_name $net_name, $count via arrays on the engine's pins"
        if {$count == 0} { error "no feed of $net_name reaches $inst_name" }
    }
}
close $engines
