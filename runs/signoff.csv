name,figure,value
cnr_engine,bench_block_cycles,1636
cnr_engine,bench_max_source_fifo,709
cnr_engine,cell_area_um2,838489
cnr_engine,core_area_um2,1.05734e+06
cnr_engine,die_area_um2,1.10203e+06
cnr_engine,excepted_endpoints,0
cnr_engine,exceptions,1
cnr_engine,hold_slack_ns,0.065238
cnr_engine,period_ns,7.69
cnr_engine,power_mw,35.4522
cnr_engine,setup_slack_ns,0.819072
cnr_engine,synth_cells,51400
cnr_engine,timed_endpoints,27914
cnr_engine,wire_length_um,2.27699e+06
cnr_top,bench_block_cycles,1636
cnr_top,bench_max_source_fifo,709
cnr_top,cell_area_um2,331299
cnr_top,core_area_um2,5.42982e+06
cnr_top,die_area_um2,5.49341e+06
cnr_top,energy_per_block_nj,1218.75
cnr_top,excepted_endpoints,0
cnr_top,exceptions,1
cnr_top,hold_slack_ns,0.064854
cnr_top,period_ns,7.69
cnr_top,power_mw,96.8735
cnr_top,setup_slack_ns,1.36851
cnr_top,synth_cells,12922
cnr_top,timed_endpoints,14510
cnr_top,wire_length_um,1.89477e+06
cnr_top-eco,bench_block_cycles,1636
cnr_top-eco,bench_max_source_fifo,709
cnr_top-eco,cell_area_um2,331299
cnr_top-eco,core_area_um2,5.42982e+06
cnr_top-eco,die_area_um2,5.49341e+06
cnr_top-eco,energy_per_block_nj,1218.77
cnr_top-eco,excepted_endpoints,0
cnr_top-eco,exceptions,1
cnr_top-eco,hold_slack_ns,0.064538
cnr_top-eco,period_ns,7.69
cnr_top-eco,power_mw,96.8749
cnr_top-eco,setup_slack_ns,1.36762
cnr_top-eco,synth_cells,12884
cnr_top-eco,timed_endpoints,14512
cnr_top-eco,wire_length_um,1.89668e+06
