name,figure,value
tse_engine,bench_bist_cycles,6162
tse_engine,bench_link_mbytes_per_s,1333.3
tse_engine,bench_link_stall_cycles_per_replay,125.5
tse_engine,bench_replay_later_stall_cycles,131.8
tse_engine,bench_replay_lone_stall_cycles,15
tse_engine,cell_area_um2,231606
tse_engine,core_area_um2,429127
tse_engine,die_area_um2,441836
tse_engine,excepted_endpoints,0
tse_engine,exceptions,4
tse_engine,hold_slack_ns,0.07606
tse_engine,period_ns,12
tse_engine,power_mw,18.3888
tse_engine,setup_slack_ns,0.971672
tse_engine,synth_cells,15147
tse_engine,timed_endpoints,26210
tse_engine,wire_length_um,856813
tse_top,bench_bist_cycles,6162
tse_top,bench_link_mbytes_per_s,1333.3
tse_top,bench_link_stall_cycles_per_replay,125.5
tse_top,bench_replay_later_stall_cycles,131.8
tse_top,bench_replay_lone_stall_cycles,15
tse_top,cell_area_um2,213617
tse_top,core_area_um2,5.01886e+06
tse_top,die_area_um2,5.11608e+06
tse_top,excepted_endpoints,6558
tse_top,exceptions,11
tse_top,hold_slack_ns,0.130117
tse_top,max_delays_ns,12
tse_top,period_ns,12
tse_top,power_mw,137.563
tse_top,setup_slack_ns,1.44687
tse_top,synth_cells,9995
tse_top,timed_endpoints,31997
tse_top,wire_length_um,2.44451e+06
tse_top_eco,bench_bist_cycles,6162
tse_top_eco,bench_link_mbytes_per_s,1333.3
tse_top_eco,bench_link_stall_cycles_per_replay,125.5
tse_top_eco,bench_replay_later_stall_cycles,131.8
tse_top_eco,bench_replay_lone_stall_cycles,15
tse_top_eco,cell_area_um2,213617
tse_top_eco,core_area_um2,5.01886e+06
tse_top_eco,die_area_um2,5.11608e+06
tse_top_eco,excepted_endpoints,6562
tse_top_eco,exceptions,11
tse_top_eco,hold_slack_ns,0.129756
tse_top_eco,max_delays_ns,12
tse_top_eco,period_ns,12
tse_top_eco,power_mw,137.566
tse_top_eco,setup_slack_ns,1.44652
tse_top_eco,synth_cells,9922
tse_top_eco,timed_endpoints,32009
tse_top_eco,wire_length_um,2.44725e+06
