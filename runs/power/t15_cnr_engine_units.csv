unit,cells,registers_mw,clock_gates_mw,logic_mw,macros_mw,total_mw,share_pct
u_butterfly,25129,10.305,0.056,10.236,0.000,20.597,44.4
u_regfile,6580,6.362,0.180,2.621,0.000,9.163,19.7
clock tree,1630,0.000,0.000,6.357,0.000,6.357,13.7
u_coefficient,14455,3.634,0.064,2.504,0.000,6.202,13.4
u_sequencer,642,0.969,0.000,0.053,0.000,1.023,2.2
cnr_engine,2491,0.132,0.000,0.734,0.000,0.865,1.9
u_phase_buffer,1412,0.743,0.032,0.036,0.000,0.811,1.7
u_address,169,0.504,0.000,0.114,0.000,0.618,1.3
spare cells,1440,0.568,0.000,0.000,0.000,0.568,1.2
output ports,146,0.138,0.000,0.074,0.000,0.211,0.5
cells outside the netlist,34203,0.000,0.000,0.006,0.000,0.006,0.0
u_store_gate,1,0.000,0.004,0.000,0.000,0.004,0.0
"fill, decap, ties and antenna",894,0.000,0.000,0.000,0.000,0.000,0.0
