# Scan chain stitching

set block [ord::get_db_block]
set chain_count 4

# Find the level's own chain ports, the last four bits of scan_in and scan_out
set scan_width [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set first_bit [expr {$scan_width - $chain_count}]
if {$first_bit < 0} {
    error "scan stitch: $level has $scan_width scan_in bits, fewer than $chain_count"
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] < $chain_count} {
    error "scan stitch: only [llength $flops] scan flops"
}

# Order a set of flops row band by row band, alternating the direction in x
proc snake {flops row_band upward} {
    set bands [dict create]
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / $row_band)}] $flop
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach band $order {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend result {*}$row
        set eastward [expr {!$eastward}]
    }
    return $result
}

# Return the net on an instance pin, making one if the pin has none
proc pin_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Remove a tie or buffer chain left without loads
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

# Cut the flops into vertical columns of equal count
# Each chain starts at the south edge, runs north through the west half of
# its column and back south through the east half, so that both of its ends
# lie near the scan pins on the south edge.
# Bands of four rows keep neighbours in a chain close without a turn at
# every row.
set row_band [expr {4 * 3.78 * [$block getDbUnitsPerMicron]}]
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set column [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $column] / 2}]
    set order [concat \
        [snake [lrange $column 0 [expr {$half - 1}]] $row_band 1] \
        [snake [lrange $column $half end] $row_band 0]]

    # Join scan_in, each flop in turn, and scan_out
    set bit [expr {$first_bit + $chain}]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set previous [pin_net $block $inst Q]
    }
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        remove_unloaded $tied
    }
    $scan_out connect $previous
    puts "Scan chain $bit: [llength $order] flops"
}
