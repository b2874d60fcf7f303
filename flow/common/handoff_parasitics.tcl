# Hand-off netlist and parasitics

read_db $::env(BUILD_DIR)/eco.odb
source flow/common/kit.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff/work
set block [ord::get_db_block]

# Name each register after its RTL variable
# Synthesis ends a register's name in a tag of its cell kind
# (held_entry[2]$_DFF_P_), and the tie cell at its reset pin takes that name
# and a number. The tag is dropped and _reg follows the variable's name
# (held_entry_reg[2]), because the bare name is the register's output net,
# and Verilog gives instances and nets one name space. Sign-off and the
# proofs keep reading the build's own names.
set names [open $handoff/work/${level}_names.tsv w]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp -indices {\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_} $name tag]} {
        continue
    }
    set head [string range $name 0 [expr {[lindex $tag 0] - 1}]]
    set tail [string range $name [expr {[lindex $tag 1] + 1}] end]
    if {![regexp {^(.*[^]\\])((?:\\?\[[0-9]+\\?\])*)$} $head -> variable indexes]} {
        error "handoff: no variable name in instance $name"
    }
    set new "${variable}_reg$indexes$tail"
    if {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
        error "handoff: $new, the new name of $name, is taken"
    }
    if {![$inst rename $new]} {
        error "handoff: instance $name cannot be renamed to $new"
    }
    puts $names [string map {\\[ [ \\] ]} "$name\t$new"]
    incr renamed
}
close $names
puts "handoff: $renamed instances renamed without their synthesis tags"

# Write the renamed database, netlist and DEF
write_db $handoff/work/$level.odb
write_verilog $handoff/work/${level}_netlist.v
write_def $handoff/work/$level.def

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
