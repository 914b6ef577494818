# Lane views for the top, from the routed lane

set build $::env(LANE_BUILD)
set corner $::env(CORNER)
read_db $build/final.odb
source [file dirname [info script]]/setup.tcl

# The ports' driving cells stay out of the model, which would count them
# into every arc.
set ::lane_views 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
read_spef $build/final.spef

file mkdir $build/views
set name bde_lane_[string tolower $corner]
write_timing_model -library_name $name $build/views/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/bde_lane.lef
}
