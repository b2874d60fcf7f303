# Top level pins

# Place every signal pin where release 1.1 has it
# The chip's floorplan and routing are built on the abstract of release 1.1,
# so the pins keep its places and order rather than follow this placement.
source flow/cnr_top/pin_places.tcl
foreach port [get_ports *] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
        error "pins: [get_full_name $port] has no place in flow/cnr_top/pin_places.tcl"
    }
}
puts "pins: [llength [get_ports *]] ports, every signal pin in its release 1.1 place"
