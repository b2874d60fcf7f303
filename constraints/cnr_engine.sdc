# FFT engine constraints

# Speed grade
# One layout serves both grades. It is built at 150 MHz, and sign-off and the
# checks name the grade that they time in CNR_GRADE.
set grade 150
if {[info exists ::env(CNR_GRADE)]} {
    set grade $::env(CNR_GRADE)
}
switch -- $grade {
    130 {
        set functional_period 7.69
    }
    150 {
        set functional_period 6.666
    }
    default {
        error "cnr_engine.sdc: unknown grade $grade"
    }
}

# Mode
# Sign-off reads this file once per mode with SIGNOFF_MODE set. The layout flow
# sets no mode and gets the functional clock with scan_en left free, so that
# repair also sees the shift paths and the scan_en tree.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
switch -- $mode {
    func -
    layout {
        set period $functional_period
    }
    shift {
        set period 40.0
    }
    default {
        error "cnr_engine.sdc: unknown mode $mode"
    }
}

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Liberty's fanout limit of 8 holds on the clock tree too
set_max_fanout 8 [current_design]

# Test mode
if {$mode eq "func"} {
    # Hold scan shift off, because functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set data_inputs [get_ports -filter "direction == input && name != clk" *]
set data_outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.02 $data_outputs

# Port budgets
# Every functional port is registered inside the engine, and the top's side of
# each crossing gets 45% of the period: 3.0 ns at 150 MHz, 3.46 ns at 130 MHz
# and 18.0 ns at 40 ns. The engine keeps the other 55% (3.67 ns at 150 MHz)
# for its clock-to-output or input setup and the wire to its pin. Budgets
# count from the mean clock arrival at the engine's registers, and once the
# tree is built from a functional register near it, as at the top.
source /opt/signoff/sdc.tcl
set top_share [expr {0.45 * $period}]
set at_registers [at_mean_arrival clk]
if {[llength $at_registers] > 2} {
    source constraints/reference_register.tcl
    set at_registers [functional_reference $at_registers]
}
set_input_delay {*}$at_registers -max $top_share $data_inputs
set_input_delay {*}$at_registers -min 0.0 $data_inputs
set_output_delay {*}$at_registers -max $top_share $data_outputs
set_output_delay {*}$at_registers -min 0.0 $data_outputs
