# Lane global routing stage

set build $::env(LANE_BUILD)
read_db $build/scan_repair.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# M1 holds the cell pins, and M7 stays free for the top.
set_routing_layers -signal M2-M6 -clock M4-M6

# Every M5 strap takes horizontal tracks from M2 and M4 with the grid's via
# stacks, and beside the south pins the spine nets need them. With a quarter
# of each layer held back, one gcell edge at a strap there stayed a track
# over, while detailed routing finished clean in a few passes, so 15% is
# held back instead.
set_global_routing_layer_adjustment M2-M6 0.15

# The router writes the congestion report only where there is congestion.
file mkdir $build/reports
file delete -force $build/reports/congestion.rpt
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# save
write_db $build/global_route.odb
