# Hand-off constraints of one mode and grade

# Read the renamed database, whose names the hand-off parasitics carry
set handoff $::env(HANDOFF_DIR)
read_db $handoff/work/$::env(LEVEL).odb
source flow/common/kit.tcl
set mode $::env(SIGNOFF_MODE)
set output $::env(HANDOFF_SDC)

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
set written $handoff/work/[file tail $output]
write_sdc -digits 4 $written

# Take the library names off the driving cells
# The writer names the library of the first corner, which would give the
# chip's fast corner the slow corner's drivers.
set source [open $written]
set text [read $source]
close $source
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set target [open $output w]
puts -nonewline $target $text
close $target
puts "handoff: wrote $output for mode $mode at grade $::env(CNR_GRADE)"
