# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8
set port [$block findBTerm scan_en]
set root [$port getNet]
set buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Split loads along their longer spread into groups that fill a buffer each
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index 1
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
        set index 2
    }
    set loads [lsort -integer -index $index $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set cut [expr {round([llength $loads] * ($groups / 2) / double($groups))}]
    concat [split_loads [lrange $loads 0 [expr {$cut - 1}]] $limit] \
        [split_loads [lrange $loads $cut end] $limit]
}

# Gather the scan enable pins behind the buffers and inverter pairs that
# timing-driven placement put in, and take those out
proc gather_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set output NULL
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            if {$output ne "NULL"} {
                lappend loads {*}[gather_loads $output [expr {$inverted ^ ($kind eq "inv")}]]
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
        } elseif {$inverted} {
            error "scan enable tree: [$inst getName] reads scan_en inverted"
        } else {
            lassign [$inst getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    return $loads
}
set loads [gather_loads $root 0]
foreach load $loads {
    [lindex $load 0] connect $root
}
set pin_count [llength $loads]

# Build the tree from the leaves up, a buffer at the middle of each group and
# the root buffer at the port
# The buffers and nets are dont_touch, because repair would otherwise take the
# tree apart again where the functional clock sees slack on it.
set tree {}
set level 0
while {[llength $loads] > 1} {
    set master [$db findMaster [lindex $buffer_cells [expr {min($level, 2)}]]]
    set next {}
    set index 0
    foreach group [split_loads $loads $fanout_limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
        if {[llength $loads] <= $fanout_limit} {
            lassign [$port getFirstPinLocation] placed x y
        }
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $root
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree $buffer $net
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "Scan enable tree: level $level has $index buffers"
    set loads $next
    incr level
}
foreach object $tree {
    $object setDoNotTouch 1
}
puts "Scan enable tree: $pin_count pins behind $level levels"
