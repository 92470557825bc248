name,figure,value
cse,bench_pairs_per_cycle,64
cse,cell_area_um2,3353.9
cse,core_area_um2,103562
cse,die_area_um2,106533
cse,excepted_endpoints,0
cse,exceptions,2
cse,hold_slack_ns,0.009685
cse,period_ns,0.889
cse,power_mw,182.736
cse,setup_slack_ns,0.012418
cse,synth_cells,20239
cse,timed_endpoints,14870
cse,wire_length_um,202255
cse_tile,bench_pairs_per_cycle,64
cse_tile,cell_area_um2,4859.89
cse_tile,core_area_um2,7988.21
cse_tile,die_area_um2,8383.73
cse_tile,excepted_endpoints,0
cse_tile,exceptions,2
cse_tile,hold_slack_ns,0.012131
cse_tile,period_ns,0.889
cse_tile,power_mw,16.7637
cse_tile,setup_slack_ns,0.01559
cse_tile,synth_cells,35885
cse_tile,timed_endpoints,13818
cse_tile,wire_length_um,137532
