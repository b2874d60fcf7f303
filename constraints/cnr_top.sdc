# Resampler top level constraints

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
        error "cnr_top.sdc: unknown grade $grade"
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
        error "cnr_top.sdc: unknown mode $mode"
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
set sample_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set sample_outputs [get_ports s_axis_tready]
set result_inputs [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $sample_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $result_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs
set_load 0.010 $sample_outputs
set_load 0.030 $result_outputs
set_load 0.020 $test_outputs

# Port budgets
# Budgets count from the mean clock arrival at the registers, and the stream
# budgets apply to both directions of each handshake. Once the tree is built,
# the reference pin is that of a functional register, never a spare or one
# beside a spare on its clock net, so that a change in metal leaves it alone.
source /opt/signoff/sdc.tcl
set at_registers [at_mean_arrival clk]
if {[llength $at_registers] > 2} {
    source constraints/reference_register.tcl
    set at_registers [functional_reference $at_registers]
}

# Sample stream from the adjacent decimator
set_input_delay {*}$at_registers -max 3.1 $sample_inputs
set_input_delay {*}$at_registers -min 0.0 $sample_inputs
set_output_delay {*}$at_registers -max 3.1 $sample_outputs
set_output_delay {*}$at_registers -min 0.0 $sample_outputs

# Output stream to the range FFT across the die
set_input_delay {*}$at_registers -max 3.85 $result_inputs
set_input_delay {*}$at_registers -min 0.0 $result_inputs
set_output_delay {*}$at_registers -max 3.85 $result_outputs
set_output_delay {*}$at_registers -min 0.0 $result_outputs

# Reset and scan
# The outside gets 40% of the period. Inside, scan_en still has to cross its
# buffer tree and reach each engine's port about 1.9 ns before the edge.
set test_share [expr {0.4 * $period}]
set_input_delay {*}$at_registers -max $test_share $test_inputs
set_input_delay {*}$at_registers -min 0.0 $test_inputs
set_output_delay {*}$at_registers -max $test_share $test_outputs
set_output_delay {*}$at_registers -min 0.0 $test_outputs

# Scan enable at the shift period in the layout flow
# The layout flow times the functional clock with scan_en free, so that
# repair sees the shift paths. scan_en only moves in test, where the clock
# is 40 ns and shift mode times it, so here its setup gets five cycles
# (33.3 ns at 150 MHz and 38.45 ns at 130 MHz, both under the shift
# period) and its hold stays at the same edge.
# The scan data ports keep the functional budget, which functional mode
# times too. Neither sign-off mode reads these lines.
if {$mode eq "layout"} {
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# Input hold margin in the layout flow
# The flat timing of the whole block counts the port budgets from the mean
# clock arrival at every register, the engines' included, which came
# 0.068 ns before the top's own at the fast corner in run T32. Input hold
# then missed by 4 ps there, so the layout flow repairs every input's hold
# against a minimum delay 0.1 ns below the budget's. Neither sign-off mode
# reads these lines.
if {$mode eq "layout"} {
    set_input_delay {*}$at_registers -min -0.1 [concat $sample_inputs $result_inputs $test_inputs]
}
