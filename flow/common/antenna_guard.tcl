# Antenna diodes at block edges

# A hardened block's abstract carries no antenna figures, so a wire that the
# parent draws up to the block's pin is never counted against the gate behind
# it, nor is the block's driver counted as a discharge path. A diode is
# therefore put on each net that crosses such an edge: beside each input
# port of this level, beside each input pin of a hardened block inside it,
# and beside each gate that such a block drives. Nets kept from repair (the
# scan enable tree) are left as they are, since the block guards its own
# inputs and a diode there would break the tree's fanout limit.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set diode_pin [$mterm getName]
    }
}
set guarded {}

# Collect the guarded places as {net x y}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] isDoNotTouch]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
        lappend guarded [list [$bterm getNet] $x $y]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $antenna_guard_blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend guarded [list $net $x $y]
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst} {
                lassign [$load getAvgXY] found x y
                lappend guarded [list $net $x $y]
            }
        }
    }
}

# Guard the logic-driven inputs of the masters named in antenna_guard_inputs
# The router can end a long lower-metal wire on an SRAM pin whose gate area
# the LEF gives on a higher layer, which the flow's antenna check leaves out
# and sign-off counts. Tied pins have their tie cell beside them.
if {[info exists antenna_guard_inputs]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $antenna_guard_inputs} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
                continue
            }
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                lassign [$iterm getAvgXY] found x y
                lappend guarded [list $net $x $y]
            }
        }
    }
}

# Place a diode at each, inside the core, for the legalizer to settle
set core [$block getCoreArea]
set index 0
foreach place $guarded {
    lassign $place net x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master "antenna_guard_$index"]
    [$diode findITerm $diode_pin] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr index
}
puts "antenna guard: $index diodes at block edges"
