# Hand-off timing view at one corner and grade

# Read the renamed database, whose names the hand-off parasitics carry
set handoff $::env(HANDOFF_DIR)
read_db $handoff/work/$::env(LEVEL).odb
source flow/common/kit.tcl
set corner $corners
set grade $::env(CNR_GRADE)

# Read the constraints without their driving cells
# The model would count the clock driver's delay into every arc.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $handoff/work/${level}_view_${corner}_$grade.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $target
read_sdc $view_sdc

# Write the model from the corner's parasitics
set_propagated_clock [all_clocks]
read_spef $handoff/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/work/${level}_${corner}_$grade.lib
