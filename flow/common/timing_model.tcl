# Timing view at one corner

read_db $::env(BUILD_DIR)/eco.odb
source flow/common/kit.tcl
set views $build/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}
file mkdir $views

# Refuse a session with several corners
# With several corners loaded, the model of the fast corner takes the slow
# corner's clock-to-output delays, which hides hold misses at the parent.
if {[llength $corners] != 1} {
    error "timing_model: load one corner, not $corners"
}
set corner $corners

# Read the constraints without their driving cells
# The model would count the clock driver's delay into every arc, which
# flattens the hold margin that the parent sees.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $views/${level}_view_$corner.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $target
read_sdc $view_sdc

# Write the model from the corner's parasitics
set_propagated_clock [all_clocks]
read_spef $build/parasitics/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
