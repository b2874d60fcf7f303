name,figure,value
cnr_engine,bench_block_cycles,1636
cnr_engine,bench_max_source_fifo,709
cnr_engine,cell_area_um2,798376
cnr_engine,core_area_um2,1.05734e+06
cnr_engine,die_area_um2,1.10203e+06
cnr_engine,excepted_endpoints,0
cnr_engine,exceptions,1
cnr_engine,hold_slack_ns,0.059089
cnr_engine,period_ns,7.69
cnr_engine,power_mw,44.8861
cnr_engine,setup_slack_ns,0.763719
cnr_engine,synth_cells,49090
cnr_engine,timed_endpoints,27533
cnr_engine,wire_length_um,2.16404e+06
cnr_top,bench_block_cycles,1636
cnr_top,bench_max_source_fifo,709
cnr_top,cell_area_um2,326133
cnr_top,core_area_um2,5.42982e+06
cnr_top,die_area_um2,5.49341e+06
cnr_top,excepted_endpoints,0
cnr_top,exceptions,1
cnr_top,hold_slack_ns,0.042851
cnr_top,period_ns,7.69
cnr_top,power_mw,116.378
cnr_top,setup_slack_ns,1.15998
cnr_top,synth_cells,13120
cnr_top,timed_endpoints,14430
cnr_top,wire_length_um,1.85056e+06
cnr_top-eco,bench_block_cycles,1636
cnr_top-eco,bench_max_source_fifo,709
cnr_top-eco,cell_area_um2,326137
cnr_top-eco,core_area_um2,5.42982e+06
cnr_top-eco,die_area_um2,5.49341e+06
cnr_top-eco,excepted_endpoints,0
cnr_top-eco,exceptions,1
cnr_top-eco,hold_slack_ns,0.042852
cnr_top-eco,period_ns,7.69
cnr_top-eco,power_mw,116.376
cnr_top-eco,setup_slack_ns,1.15995
cnr_top-eco,synth_cells,13061
cnr_top-eco,timed_endpoints,14430
cnr_top-eco,wire_length_um,1.85056e+06
