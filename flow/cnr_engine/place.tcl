# Engine placement

read_db $::env(BUILD_DIR)/pdn.odb
source flow/common/kit.tcl
source flow/cnr_engine/settings.tcl
read_sdc $::env(SDC_FILE)

# First placement, by which the chains are ordered
global_placement -timing_driven -density $place_density

# Spare cell clusters
source flow/common/spares.tcl

# Scan chains and the scan enable tree
source flow/common/scan_stitch.tcl
source flow/common/scan_enable_tree.tcl

# Buffer the ports, repair slew, load and fanout, then legalize
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_worst_slack -max > $build/reports/place_summary.rpt
report_tns >> $build/reports/place_summary.rpt
report_design_area >> $build/reports/place_summary.rpt
report_checks -path_delay max -group_path_count 5 > $build/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_limits.rpt

write_db $build/place.odb
write_def $build/place.def
