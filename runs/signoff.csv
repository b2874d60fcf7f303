name,figure,value
cnr_engine,bench_block_cycles,1636
cnr_engine,bench_max_source_fifo,709
cnr_engine,cell_area_um2,845926
cnr_engine,core_area_um2,1.05734e+06
cnr_engine,die_area_um2,1.10203e+06
cnr_engine,excepted_endpoints,0
cnr_engine,exceptions,1
cnr_engine,hold_slack_ns,0.056745
cnr_engine,period_ns,7.69
cnr_engine,power_mw,36.0389
cnr_engine,setup_slack_ns,1.26438
cnr_engine,synth_cells,51981
cnr_engine,timed_endpoints,27914
cnr_engine,wire_length_um,2.38555e+06
cnr_engine_150,bench_block_cycles,1636
cnr_engine_150,bench_max_source_fifo,709
cnr_engine_150,cell_area_um2,845926
cnr_engine_150,core_area_um2,1.05734e+06
cnr_engine_150,die_area_um2,1.10203e+06
cnr_engine_150,excepted_endpoints,0
cnr_engine_150,exceptions,1
cnr_engine_150,hold_slack_ns,0.056745
cnr_engine_150,period_ns,6.666
cnr_engine_150,power_mw,41.5722
cnr_engine_150,setup_slack_ns,0.240376
cnr_engine_150,synth_cells,51981
cnr_engine_150,timed_endpoints,27914
cnr_engine_150,wire_length_um,2.38555e+06
cnr_top,bench_block_cycles,1636
cnr_top,bench_max_source_fifo,709
cnr_top,cell_area_um2,333510
cnr_top,core_area_um2,5.42982e+06
cnr_top,die_area_um2,5.49341e+06
cnr_top,energy_per_block_nj,1232.8
cnr_top,excepted_endpoints,0
cnr_top,exceptions,1
cnr_top,hold_slack_ns,0.100945
cnr_top,period_ns,7.69
cnr_top,power_mw,97.99
cnr_top,setup_slack_ns,1.48542
cnr_top,synth_cells,12988
cnr_top,timed_endpoints,14515
cnr_top,wire_length_um,1.95348e+06
cnr_top_150,bench_block_cycles,1636
cnr_top_150,bench_max_source_fifo,709
cnr_top_150,cell_area_um2,333510
cnr_top_150,core_area_um2,5.42982e+06
cnr_top_150,die_area_um2,5.49341e+06
cnr_top_150,energy_per_block_nj,1232.71
cnr_top_150,excepted_endpoints,0
cnr_top_150,exceptions,1
cnr_top_150,hold_slack_ns,0.100945
cnr_top_150,period_ns,6.666
cnr_top_150,power_mw,113.035
cnr_top_150,setup_slack_ns,0.461417
cnr_top_150,synth_cells,12988
cnr_top_150,timed_endpoints,14515
cnr_top_150,wire_length_um,1.95348e+06
