# Engine floorplan

source flow/common/kit.tcl
source flow/cnr_engine/settings.tcl

# Read the netlist
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC_FILE)

# Take out the synthesis buffer trees, which placement rebuilds by location
remove_buffers

# Outline and rows
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

# Give every tie load its own tie cell
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Pins
# The register-file lanes face the banks on the north edge, the phase port
# faces the table on the east edge, and jobs, clock, reset and scan come from
# the scheduler and the test pins on the south edge. The second engine is a
# mirrored instance, so its phase port faces west, towards the same table.
set_io_pin_constraint -pin_names [get_ports {load_* store_*}] -region top:*
set_io_pin_constraint -pin_names [get_ports phase_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {job_* clk rst_n scan_*}] -region bottom:*
place_pins -hor_layers $pin_layer_across -ver_layers $pin_layer_up -min_distance $pin_spacing

# Swap flops for scan flops before the grid
source flow/common/scan_swap.tcl

# Report
report_design_area
write_db $build/floorplan.odb
