name,figure,value
bde,bench_div4_cycles_per_write,8.98
bde,cell_area_um2,7443.83
bde,core_area_um2,128924
bde,die_area_um2,130687
bde,excepted_endpoints,538
bde,exceptions,17
bde,hold_slack_ns,0.00103
bde,max_delays_ns,19.0625
bde,period_ns,0.9375
bde,power_mw,160.101
bde,setup_slack_ns,0.00291
bde,synth_cells,32578
bde,timed_endpoints,55700
bde,wire_length_um,1.20797e+06
bde_lane,bench_div4_cycles_per_write,8.98
bde_lane,cell_area_um2,4750.02
bde_lane,core_area_um2,6676.74
bde_lane,die_area_um2,7041.7
bde_lane,excepted_endpoints,0
bde_lane,exceptions,1
bde_lane,hold_slack_ns,0.004834
bde_lane,period_ns,0.9375
bde_lane,power_mw,9.58769
bde_lane,setup_slack_ns,0.056358
bde_lane,synth_cells,19483
bde_lane,timed_endpoints,35602
bde_lane,wire_length_um,178570
