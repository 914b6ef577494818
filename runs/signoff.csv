name,figure,value
bde,bench_div4_cycles_per_write,8.98
bde,cell_area_um2,7402.46
bde,core_area_um2,119955
bde,die_area_um2,121576
bde,excepted_endpoints,538
bde,exceptions,17
bde,hold_slack_ns,0.006318
bde,max_delays_ns,19.0625
bde,period_ns,0.9375
bde,power_mw,113.062
bde,setup_slack_ns,0.013765
bde,synth_cells,31003
bde,timed_endpoints,56607
bde,wire_length_um,1.14069e+06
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
