# Hand-off constraints of one mode

read_db $::env(BUILD_DIR)/eco.odb
source flow/common/kit.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(SIGNOFF_MODE)

# Time the routed tree at both corners
foreach corner $corners {
    read_spef -corner $corner $handoff/${level}_$corner.spef
}

# Read the constraints as sign-off reads them in this mode
# With the tree built, every port budget counts from the clock pin of the
# functional register nearest the mean arrival at both corners, which the
# written file names.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write them as plain constraints
set written $handoff/work/${level}_$mode.sdc
write_sdc -digits 4 $written

# Take the library names off the driving cells
# The writer names the library of the first corner, which would give the
# chip's fast corner the slow corner's drivers.
set source [open $written]
set text [read $source]
close $source
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set target [open $handoff/${level}_$mode.sdc w]
puts -nonewline $target $text
close $target
puts "handoff: wrote $handoff/${level}_$mode.sdc for mode $mode"
