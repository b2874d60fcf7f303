name,figure,value
cnr_engine,bench_block_cycles,1636
cnr_engine,bench_max_source_fifo,709
cnr_engine,cell_area_um2,821315
cnr_engine,core_area_um2,1.05734e+06
cnr_engine,die_area_um2,1.10203e+06
cnr_engine,excepted_endpoints,0
cnr_engine,exceptions,1
cnr_engine,hold_slack_ns,0.05405
cnr_engine,period_ns,7.69
cnr_engine,power_mw,46.4241
cnr_engine,setup_slack_ns,0.93804
cnr_engine,synth_cells,49090
cnr_engine,timed_endpoints,27821
cnr_engine,wire_length_um,2.21963e+06
cnr_top,bench_block_cycles,1636
cnr_top,bench_max_source_fifo,709
cnr_top,cell_area_um2,335483
cnr_top,core_area_um2,5.42982e+06
cnr_top,die_area_um2,5.49341e+06
cnr_top,excepted_endpoints,0
cnr_top,exceptions,1
cnr_top,hold_slack_ns,0.060254
cnr_top,period_ns,7.69
cnr_top,power_mw,120.069
cnr_top,setup_slack_ns,0.885535
cnr_top,synth_cells,13061
cnr_top,timed_endpoints,14658
cnr_top,wire_length_um,1.89883e+06
