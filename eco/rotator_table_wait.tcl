# Release 1.4 in spare cells: the rotator waits for a table load

# Cells of the change
# The register table_loaded of the phase table unit holds
# ~reset & (table_loaded | (ram_write & ram_mask[3])), and the scheduler
# rotates only with rotator_enable & table_loaded. The flop keeps its clock,
# its tie-high reset and its place in the scan chain.
set eco_cells {
    table_loaded      sg13g2_sdfrbpq_1 Q {D table_loaded_next}
    table_loaded_hold sg13g2_a21oi_1   Y {A1 {register u_phase_table.ram_write} A2 {register u_phase_table.ram_mask[3]}
                                          B1 table_loaded}
    table_loaded_next sg13g2_nor2_1    Y {A {copy u_reset_pipeline.reset} B table_loaded_hold}
    rotate_blocked    sg13g2_nand2_1   Y {A {register u_input_port.rotator_enable} B table_loaded}
    rotate_enable     sg13g2_inv_1     Y {A rotate_blocked}
}

# Groups of cells, each from the cluster nearest what it joins
# The next state sits by the phase table's write registers, and the gate
# by the AND that forms the job's rotation flag, so that no existing path
# runs out to a distant cluster and back.
set eco_groups {
    next_state {table_loaded table_loaded_hold table_loaded_next}
    enable     {rotate_blocked rotate_enable}
}

# Start pins that move to the change's signals
# The rotator enable reaches the engines' job_rotate ports through one AND
# with the pass decode, and that AND's input moves to rotate_enable.
set eco_moves {
    {register u_input_port.rotator_enable} {engines*/job_rotate} rotate_enable
}
