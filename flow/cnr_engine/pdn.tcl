# Engine power grid

read_db $::env(BUILD_DIR)/floorplan.odb
source flow/common/kit.tcl
source flow/cnr_engine/settings.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Grid
# Metal1 rails feed the rows, Metal4 stripes cross them, and Metal5 straps
# across the Metal4 stripes are the engine's supply pins. The top joins the
# straps from TopMetal1, so the engine draws nothing above Metal5.
define_pdn_grid -name core -starts_with POWER -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -followpins -width $rail_width
add_pdn_stripe -grid core -layer Metal4 -width $stripe_width -pitch $stripe_pitch \
    -offset [expr {$stripe_pitch / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

# Check that every shape of both nets is joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
