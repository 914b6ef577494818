# Lane placement stage

set build $::env(LANE_BUILD)
read_db $build/global_place.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(LANE_SDC)
set_routing_layers -signal M1-M6

set script_dir [file dirname [info script]]
source $script_dir/repair.tcl
source $script_dir/detail_place.tcl

# save
write_db $build/placed.odb
write_def $build/placed.def
write_verilog -remove_cells {TAPCELL*} $build/placed.v

source $script_dir/report.tcl
