# Hand-off timing view at one corner

read_db $::env(BUILD_DIR)/eco.odb
source flow/common/kit.tcl
set handoff $::env(HANDOFF_DIR)
set corner $corners
file mkdir $handoff/work

# Read the constraints without their driving cells
# The model would count the clock driver's delay into every arc.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $handoff/work/${level}_view_$corner.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $target
read_sdc $view_sdc

# Write the model from the corner's parasitics
set_propagated_clock [all_clocks]
read_spef $handoff/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib
