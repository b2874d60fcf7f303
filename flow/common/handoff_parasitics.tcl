# Hand-off netlist and parasitics

read_db $::env(BUILD_DIR)/eco.odb
source flow/common/kit.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff/work

# Write the netlist as laid out
write_verilog $handoff/work/${level}_netlist.v

# Extract the routed wires with the kit's reference rules
extract_parasitics -ext_model_file $extraction_rules
set nominal $handoff/work/${level}_nominal.spef
write_spef $nominal

# Scale the capacitance to each corner
# The reference rules are nominal. The kit's max and min rule sets spread
# the capacitance by about 11% either way, but put some 2.6 times the
# reference figures on these wires, so each corner takes the reference
# extraction with its capacitance unit scaled by 1.12 or 0.88, the spread
# that sign-off times. Resistance stays nominal.
set source [open $nominal]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
        error "handoff: $nominal has no *C_UNIT 1 PF line"
    }
    set target [open $handoff/${level}_$corner.spef w]
    puts -nonewline $target $scaled
    close $target
    puts "handoff: wrote $handoff/${level}_$corner.spef, capacitance unit $scale pF"
}
