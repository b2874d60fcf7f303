# Stage netlist

set build $::env(BUILD_DIR)
set stage $::env(STAGE)
read_db $build/$stage.odb

# Write the netlist as laid out
write_verilog $build/$stage.v

# Write a copy without the scan outputs for the equivalence check
# The RTL ties scan_out low where the netlist drives the chains, so the two
# agree only with those ports left out.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build/${stage}_functional.v
