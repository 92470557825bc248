name,figure,value
cse,bench_pairs_per_cycle,64
cse,cell_area_um2,3374.07
cse,core_area_um2,103562
cse,die_area_um2,106533
cse,excepted_endpoints,0
cse,exceptions,2
cse,hold_slack_ns,0.008099
cse,period_ns,0.889
cse,power_mw,182.989
cse,setup_slack_ns,0.015205
cse,synth_cells,20239
cse,timed_endpoints,14870
cse,wire_length_um,203723
cse_tile,bench_pairs_per_cycle,64
cse_tile,cell_area_um2,4869.25
cse_tile,core_area_um2,7988.21
cse_tile,die_area_um2,8383.73
cse_tile,excepted_endpoints,0
cse_tile,exceptions,2
cse_tile,hold_slack_ns,0.011008
cse_tile,period_ns,0.889
cse_tile,power_mw,16.7967
cse_tile,setup_slack_ns,0.011037
cse_tile,synth_cells,35885
cse_tile,timed_endpoints,13818
cse_tile,wire_length_um,137618
