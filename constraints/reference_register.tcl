# Port budget reference register

# Tell whether a register's clock pin lies on a net that no spare cell shares
# A change in metal can wire a spare cell into the design, or its clock pin
# elsewhere, and so move the arrival at every pin of that net.
proc clock_pin_kept {pin} {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[string match spare_* [get_property [get_cells -of_objects $other] name]]} {
            return 0
        }
    }
    return 1
}

# Return the port delay words of at_mean_arrival, with the reference pin
# moved to the functional register nearest the mean arrival at every corner
# The register that at_mean_arrival names is kept where it is functional,
# because it is then also the nearest functional one.
proc functional_reference {words} {
    set reference [lindex $words 3]
    if {$reference eq "" || [clock_pin_kept $reference]} {
        return $words
    }
    set clock [lindex $words 1]

    # Name the corners, or none in a session of one corner
    set corners [list {}]
    if {[llength [get_scenes]] > 1} {
        set corners [lmap scene [get_scenes] {get_full_name $scene}]
    }
    set means [lmap corner $corners {mean_clock_arrival $clock $corner}]

    # Rank the functional registers by their farthest offset from the mean
    set best {}
    foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || ![clock_pin_kept $pin]} {
            continue
        }
        set offset 0.0
        foreach corner $corners mean $means {
            set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
            with_output_to_variable text [list report_arrival {*}$scene -digits 6 $pin]
            if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                error "functional_reference: no rising arrival of $clock at [get_full_name $pin]"
            }
            set offset [expr {max($offset, abs(($early + $late) / 2.0 - $mean))}]
        }
        set name [get_full_name $pin]
        if {$best eq "" || $offset < [lindex $best 0] || ($offset == [lindex $best 0] && [string compare $name [lindex $best 1]] < 0)} {
            set best [list $offset $name $pin]
        }
    }
    if {$best eq ""} {
        error "functional_reference: no functional register is clocked by $clock"
    }
    list -clock $clock -reference_pin [lindex $best 2]
}
