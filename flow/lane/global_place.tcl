# Lane global placement stage

set build $::env(LANE_BUILD)
read_db $build/floorplan.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(LANE_SDC)
set_routing_layers -signal M1-M6

# placement
# The target density sits a little above the core's utilization so that the
# bank-port registers can crowd behind their pins.
global_placement -timing_driven -density 0.65 -random_seed 1

source [file dirname [info script]]/scan_stitch.tcl

# save
write_db $build/global_place.odb
write_def $build/global_place.def
write_verilog -remove_cells {TAPCELL*} $build/global_place.v
