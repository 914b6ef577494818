# bde detailed routing

set start global_route
set mode func
source [file dirname [info script]]/setup.tcl

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $::env(BUILD)/routed.odb
write_def $::env(BUILD)/routed.def
