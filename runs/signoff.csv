name,figure,value
bde_lane,cell_area_um2,4745
bde_lane,core_area_um2,7314.54
bde_lane,die_area_um2,7696.18
bde_lane,hold_slack_ns,0.006067
bde_lane,period_ns,0.9375
bde_lane,power_mw,13.1233
bde_lane,setup_slack_ns,0.077139
bde_lane,wire_length_um,191367
