# Lane detailed routing stage

set build $::env(LANE_BUILD)
read_db $build/global_route.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# save
write_db $build/routed.odb
write_def $build/routed.def
