name,figure,value
cse,bench_pairs_per_cycle,64
cse,cell_area_um2,3437.45
cse,core_area_um2,103562
cse,die_area_um2,106533
cse,excepted_endpoints,0
cse,exceptions,2
cse,hold_slack_ns,0.005814
cse,period_ns,0.889
cse,power_mw,184.339
cse,setup_slack_ns,0.006402
cse,synth_cells,20239
cse,timed_endpoints,14950
cse,wire_length_um,205294
cse_rehearsal,bench_pairs_per_cycle,64
cse_rehearsal,cell_area_um2,3437.45
cse_rehearsal,core_area_um2,103562
cse_rehearsal,die_area_um2,106533
cse_rehearsal,excepted_endpoints,0
cse_rehearsal,exceptions,2
cse_rehearsal,hold_slack_ns,0.00583
cse_rehearsal,period_ns,0.889
cse_rehearsal,power_mw,184.343
cse_rehearsal,setup_slack_ns,0.006322
cse_rehearsal,synth_cells,20411
cse_rehearsal,timed_endpoints,14952
cse_rehearsal,wire_length_um,205442
cse_tile,bench_pairs_per_cycle,64
cse_tile,cell_area_um2,4935.07
cse_tile,core_area_um2,7988.21
cse_tile,die_area_um2,8383.73
cse_tile,excepted_endpoints,0
cse_tile,exceptions,2
cse_tile,hold_slack_ns,0.010383
cse_tile,period_ns,0.889
cse_tile,power_mw,16.9494
cse_tile,setup_slack_ns,0.006343
cse_tile,synth_cells,35885
cse_tile,timed_endpoints,13914
cse_tile,wire_length_um,138333
cse_tile_rehearsal,bench_pairs_per_cycle,64
cse_tile_rehearsal,cell_area_um2,4935.07
cse_tile_rehearsal,core_area_um2,7988.21
cse_tile_rehearsal,die_area_um2,8383.73
cse_tile_rehearsal,excepted_endpoints,0
cse_tile_rehearsal,exceptions,2
cse_tile_rehearsal,hold_slack_ns,0.010382
cse_tile_rehearsal,period_ns,0.889
cse_tile_rehearsal,power_mw,16.9498
cse_tile_rehearsal,setup_slack_ns,0.006286
cse_tile_rehearsal,synth_cells,35446
cse_tile_rehearsal,timed_endpoints,13914
cse_tile_rehearsal,wire_length_um,138426
