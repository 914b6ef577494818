# Repair after the clock tree, at SS and FF

set build $::env(LANE_BUILD)
read_db $build/clock_tree.odb
source [file dirname [info script]]/setup.tcl

# The port delays count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# save
write_db $build/tree_repair.odb
write_def $build/tree_repair.def
