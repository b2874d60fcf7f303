# Top level abstract

read_db $::env(BUILD_DIR)/eco.odb
source flow/common/kit.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff/work
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    expr {$value / double($::dbu)}
}

# Find the keep-out, the blockage at the die's northeast corner
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq ""} {
    error "abstract: no blockage at the northeast corner of the die"
}
lassign $keepout keepout_left keepout_bottom
puts [format "abstract: keep-out %.2f x %.2f um at the northeast corner" \
    [microns [expr {[$die xMax] - $keepout_left}]] [microns [expr {[$die yMax] - $keepout_bottom}]]]

# Take the keep-out's obstructions off
# The floorplan blocks the keep-out on every routing layer, TopMetal2 too,
# and the writer counts such a layer as occupied over the whole die.
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "abstract: $removed keep-out obstructions left out"

# Write the abstract with each occupied layer blocked over the die
set whole $handoff/work/cnr_top_whole_die.lef
write_abstract_lef -bloat_occupied_layers $whole

# Cut the keep-out out of every obstruction
# Each layer's one die-sized rectangle becomes two that leave the keep-out
# free: the strip below it and the part of the north strip west of it.
set source [open $whole]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
    error "abstract: $whole has no OBS section"
}
set south_strip [format "     RECT  0 0 %s %s ;" [microns [$die xMax]] [microns $keepout_bottom]]
set north_strip [format "     RECT  0 %s %s %s ;" [microns $keepout_bottom] [microns $keepout_left] [microns [$die yMax]]]
set obstructions {}
set layers {}
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend obstructions $line $south_strip $north_strip
        lappend layers $layer
    } elseif {![regexp {^\s*RECT\s} $line]} {
        error "abstract: unexpected obstruction line '$line' in $whole"
    }
}
set lines [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]]
set target [open $handoff/$level.lef w]
puts $target [join $lines "\n"]
close $target
puts "abstract: wrote $handoff/$level.lef, obstructions on [join $layers {, }]"
