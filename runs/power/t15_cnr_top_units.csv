unit,cells,registers_mw,clock_gates_mw,logic_mw,macros_mw,total_mw,share_pct
xpose_banks,464,0.541,0.017,0.282,6.364,7.203,26.5
clock tree,1430,0.000,0.000,5.659,0.000,5.659,20.8
u_bank_switch,3782,2.896,0.087,1.476,0.000,4.459,16.4
u_dechirp,7478,1.757,0.032,2.110,0.000,3.899,14.3
ring_banks,508,0.218,0.010,0.253,0.866,1.347,4.9
u_phase_ram,108,0.099,0.003,0.002,1.156,1.260,4.6
u_output_unit,872,0.707,0.023,0.115,0.000,0.845,3.1
u_input_port,530,0.592,0.014,0.155,0.000,0.761,2.8
u_phase_table,643,0.385,0.009,0.239,0.000,0.632,2.3
spare cells,1141,0.440,0.000,0.000,0.000,0.440,1.6
u_input_ring,273,0.366,0.003,0.020,0.000,0.390,1.4
u_scheduler,310,0.235,0.008,0.007,0.000,0.250,0.9
output ports,93,0.000,0.000,0.050,0.000,0.050,0.2
u_reset_pipeline,5,0.017,0.000,0.000,0.000,0.017,0.1
cells outside the netlist,86247,0.000,0.000,0.008,0.000,0.008,0.0
"fill, decap, ties and antenna",3168,0.000,0.000,0.000,0.000,0.000,0.0
