# Synthesis script

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
file mkdir $build/reports

# Read the slow corner, macros last
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set_thread_count $::env(THREADS)

# Bar cells that scan insertion adds or the layout must not get
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the source
# Sign-off pairs the netlist's registers with the RTL's by name, so none may
# be joined or dropped as constant, and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set boxes {}
foreach box $::env(BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $level {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -stages $build/synth_stages
report_results
report_cell_usage > $build/reports/synth_cell_usage.rpt
write_netlist $build/synth.v

# Count cells by kind
set counts [dict create all 0 buffer 0 tie 0 register 0 clock_gate 0 macro 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts all
    switch -glob -- $master {
        sg13g2_buf_* { dict incr counts buffer }
        sg13g2_tie* { dict incr counts tie }
        sg13g2_dfrbp* { dict incr counts register }
        sg13g2_slgcp_1 { dict incr counts clock_gate }
        sg13g2_* { }
        default { dict incr counts macro }
    }
}
set logic [expr {[dict get $counts all] - [dict get $counts buffer] - [dict get $counts tie] - [dict get $counts macro]}]
set report [open $build/reports/synth_counts.rpt w]
puts $report "level $level"
puts $report "cells [dict get $counts all]"
puts $report "logic_cells $logic"
dict for {kind count} $counts {
    if {$kind ne "all"} {
        puts $report "${kind}s $count"
    }
}
close $report
puts "Cell counts: [dict get $counts all] in all, $logic logic cells without buffers and ties"
