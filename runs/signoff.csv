name,figure,value
tse_engine,bench_bist_cycles,6162
tse_engine,bench_link_mbytes_per_s,1333.3
tse_engine,bench_link_stall_cycles_per_replay,125.3
tse_engine,cell_area_um2,231741
tse_engine,core_area_um2,429288
tse_engine,die_area_um2,442211
tse_engine,excepted_endpoints,0
tse_engine,exceptions,4
tse_engine,hold_slack_ns,0.090811
tse_engine,period_ns,12
tse_engine,power_mw,18.6082
tse_engine,setup_slack_ns,1.03751
tse_engine,synth_cells,15045
tse_engine,timed_endpoints,26178
tse_engine,wire_length_um,840209
tse_top,bench_bist_cycles,6162
tse_top,bench_link_mbytes_per_s,1333.3
tse_top,bench_link_stall_cycles_per_replay,125.3
tse_top,cell_area_um2,197393
tse_top,core_area_um2,6.08503e+06
tse_top,die_area_um2,6.19203e+06
tse_top,excepted_endpoints,6812
tse_top,exceptions,11
tse_top,hold_slack_ns,0.147083
tse_top,max_delays_ns,12
tse_top,period_ns,12
tse_top,power_mw,137.187
tse_top,setup_slack_ns,1.65315
tse_top,synth_cells,10028
tse_top,timed_endpoints,31823
tse_top,wire_length_um,2.13319e+06
