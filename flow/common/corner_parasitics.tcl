# Parasitics at each corner

read_db $::env(BUILD_DIR)/eco.odb
source flow/common/kit.tcl
file mkdir $build/parasitics

# Extract the routed wires with the kit's rules
extract_parasitics -ext_model_file $extraction_rules
set nominal $build/parasitics/${level}_nominal.spef
write_spef $nominal

# Scale the capacitance to each corner
# The kit's rules are nominal only. Each corner scales the capacitance unit
# of the nominal extraction, by 1.12 at the slow corner and 0.88 at the fast
# one, as sign-off does, and keeps the resistance nominal.
set source [open $nominal]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
        error "corner_parasitics: $nominal has no *C_UNIT 1 PF line"
    }
    set target [open $build/parasitics/${level}_$corner.spef w]
    puts -nonewline $target $scaled
    close $target
    puts "corner_parasitics: wrote $build/parasitics/${level}_$corner.spef, capacitance unit $scale pF"
}
file delete $nominal
