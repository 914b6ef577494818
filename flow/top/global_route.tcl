# bde global routing

set start shift_repair
set mode func
source [file dirname [info script]]/setup.tcl

# No layer gives up tracks. With a quarter of M2 and M3 and a sixth of the
# upper layers held back, 59 to 117 gcell edges beside the lane0 clock pins
# over the reply-buffer SRAMs ran over, all with free tracks, and detailed
# routing closed there anyway.
set_global_routing_layer_adjustment M2-M7 0.0
file mkdir $::env(BUILD)/reports
global_route -congestion_report_file $::env(BUILD)/reports/congestion_route.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(BUILD)/global_route.odb
