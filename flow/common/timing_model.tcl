# Timing view at one corner

read_db $::env(BUILD_DIR)/place.odb
source flow/common/kit.tcl
file mkdir $build/views

# Read the constraints without their driving cells
# The model would count the clock driver's delay into every arc, which
# flattens the hold margin that the parent sees.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $build/views/${level}_view.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $target
read_sdc $view_sdc

# Write the model from placement estimates
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corners -cell_name $level $build/views/${level}_$corners.lib
