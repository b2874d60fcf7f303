# Register-file read paths

# Read the routed engine at one corner
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
report_parasitic_annotation

# Constrain it as sign-off does, with the tree built
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(CHECK_OUT)/constraints.sdc

# Collect the register file's flops
set flops {}
foreach cell [all_registers -cells] {
    if {[string match "$::env(CHECK_REGFILE).*" [get_full_name $cell]]} {
        lappend flops $cell
    }
}
puts "regfile paths: [llength $flops] register-file flops"

# Write the worst setup path to every endpoint that they reach
set report [open $::env(CHECK_OUT)/paths.txt w]
set ends [find_timing_paths -from $flops -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
foreach end $ends {
    puts $report [format "path %.4f %s %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $report
puts "regfile paths: [llength $ends] endpoints written"
