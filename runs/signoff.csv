name,figure,value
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
