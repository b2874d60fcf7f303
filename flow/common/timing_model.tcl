# Timing view at one corner

read_db $::env(BUILD_DIR)/eco.odb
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

# Write the model from the routed wires
set_propagated_clock [all_clocks]
read_spef $build/eco.spef
write_timing_model -library_name ${level}_$corners -cell_name $level $build/views/${level}_$corners.lib
