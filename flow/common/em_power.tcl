# Instance power on the workload

# Fail early without the workload's activity
if {![file readable $::env(EM_ACTIVITY)]} { error "em_power: no activity file $::env(EM_ACTIVITY)" }

# Read the layout ahead of the cells' Liberty, which needs a design
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(EM_DEF)
set corner $::env(EM_CORNER)
set ::env(CORNERS) $corner
source flow/common/kit.tcl
set out_dir $::env(EM_OUT)
file mkdir $out_dir

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(EM_SPEF)
set_cmd_units -time ns

# Read the workload's activity
# Each data line gives a pin or port, its transitions a second and the
# fraction of time at 1. The lines of Tcl that close the file are left out,
# and any other line fails the run.
set activity [dict create]
set stream [open $::env(EM_ACTIVITY)]
set tail 0
while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
        if {$tail} { error "em_power: activity line after the closing Tcl: $line" }
        dict set activity [subst -nocommands -novariables $key] [list $rate $duty]
    } elseif {[string match "foreach *" $line]} {
        set tail 1
    } elseif {!$tail} {
        error "em_power: unparsed activity line: $line"
    }
}
close $stream
if {[dict size $activity] == 0} { error "em_power: the activity file holds no activity" }

# Set the activity of every pin and input that the workload names
set matched 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] rate duty
        set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
        incr matched
    }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
        incr matched
    }
}
puts "em_power: activity of $matched of [dict size $activity] pins and ports"
if {$matched < [dict size $activity] * 0.99} { error "em_power: the activity does not fit this netlist" }

# Write the power of each instance
report_power > $out_dir/power.rpt
set block [ord::get_db_block]
set stream [open $out_dir/instances.csv w]
puts $stream "instance,watts"
set total 0.0
set count 0
foreach inst [sta::network_leaf_instances] {
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    puts $stream "[[sta::sta_to_db_inst $inst] getName],$watts"
    set total [expr {$total + $watts}]
    incr count
}
close $stream
puts "em_power: $count instances, [format %.2f [expr {$total * 1e3}]] mW"
