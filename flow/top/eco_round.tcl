# One ECO round on extracted wires, from the database $start in mode $mode,
# with timing repair or the edits of the script $edits

source [file dirname [info script]]/setup.tcl

# The timer sees extracted wires only once they are read back from SPEF.
# A round may bring its own parasitics ($spef).
if {[info exists spef]} {
  read_spef $spef
} else {
  set rules $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $rules
  write_spef $::env(BUILD)/$start.spef
  read_spef $::env(BUILD)/$start.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Cell places and sizes before the repair, to find the nets it touches
source [file dirname [info script]]/../reroute.tcl
set before [cell_states]

# Repair, or the round's own edits
# Setup is repaired only where it fails, so that a met design keeps its
# wires.
global_route -start_incremental
if {[info exists edits]} {
  foreach file $edits {
    source $file
  }
} else {
  repair_hold 5
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap
  }
}
detailed_placement

puts "eco: [destroy_wires [changed_cells $before]] nets routed again"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(BUILD)/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set_thread_count $::env(THREADS)

write_db $::env(BUILD)/$stage.odb
write_def $::env(BUILD)/$stage.def
