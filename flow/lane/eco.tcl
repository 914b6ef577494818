# Timing ECO on the routed lane, at SS and FF

set build $::env(LANE_BUILD)
read_db $build/routed.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# The timer sees extracted wires only once they are read back from SPEF.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/routed.spef
read_spef $build/routed.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Where each cell stands before the repair, to find the nets it touches
source [file dirname [info script]]/../reroute.tcl
set before [cell_states]

# Setup is repaired only where it fails, so that a met design keeps its
# wires.
global_route -start_incremental
repair_hold 3
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap
}
detailed_placement

# Wires of nets whose cells are new, moved or resized are routed again.
puts "eco: [destroy_wires [changed_cells $before]] nets routed again"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set_thread_count $::env(THREADS)

# save
write_db $build/eco.odb
write_def $build/eco.def

extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
