unit,cells,registers_mw,clock_gates_mw,logic_mw,macros_mw,total_mw,share_pct
xpose_banks,479,0.541,0.017,0.300,6.364,7.222,26.5
clock tree,1430,0.000,0.000,5.659,0.000,5.659,20.8
u_bank_switch,3767,2.896,0.087,1.459,0.000,4.441,16.3
u_dechirp,7475,1.757,0.032,2.110,0.000,3.899,14.3
ring_banks,507,0.218,0.010,0.252,0.866,1.347,4.9
u_phase_ram,105,0.099,0.003,0.002,1.156,1.260,4.6
u_output_unit,873,0.707,0.023,0.115,0.000,0.845,3.1
u_input_port,519,0.592,0.014,0.144,0.000,0.749,2.8
u_phase_table,657,0.385,0.009,0.251,0.000,0.644,2.4
spare cells,1141,0.440,0.000,0.000,0.000,0.440,1.6
u_input_ring,276,0.366,0.003,0.020,0.000,0.390,1.4
u_scheduler,310,0.235,0.008,0.007,0.000,0.250,0.9
output ports,93,0.000,0.000,0.050,0.000,0.050,0.2
u_reset_pipeline,5,0.017,0.000,0.000,0.000,0.017,0.1
cells outside the netlist,86247,0.000,0.000,0.008,0.000,0.008,0.0
"fill, decap, ties and antenna",3168,0.000,0.000,0.000,0.000,0.000,0.0
