name,figure,value
tse_engine,bench_bist_cycles,6162
tse_engine,bench_link_mbytes_per_s,1600
tse_engine,bench_link_stall_cycles_per_replay,125.8
tse_engine,bench_replay_later_stall_cycles,132
tse_engine,bench_replay_lone_stall_cycles,17
tse_engine,cell_area_um2,230551
tse_engine,core_area_um2,429127
tse_engine,die_area_um2,441836
tse_engine,excepted_endpoints,0
tse_engine,exceptions,4
tse_engine,hold_slack_ns,0.130007
tse_engine,period_ns,10
tse_engine,power_mw,8.75002
tse_engine,setup_slack_ns,0.348706
tse_engine,synth_cells,14677
tse_engine,timed_endpoints,25164
tse_engine,wire_length_um,835309
tse_top,bench_bist_cycles,6162
tse_top,bench_link_mbytes_per_s,1600
tse_top,bench_link_stall_cycles_per_replay,125.8
tse_top,bench_replay_later_stall_cycles,132
tse_top,bench_replay_lone_stall_cycles,17
tse_top,cell_area_um2,219870
tse_top,core_area_um2,5.01886e+06
tse_top,die_area_um2,5.11608e+06
tse_top,excepted_endpoints,6408
tse_top,exceptions,11
tse_top,hold_slack_ns,0.140019
tse_top,max_delays_ns,10
tse_top,period_ns,10
tse_top,power_mw,104.193
tse_top,setup_slack_ns,0.140744
tse_top,synth_cells,9531
tse_top,timed_endpoints,32150
tse_top,wire_length_um,2.40546e+06
