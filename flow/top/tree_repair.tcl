# bde repair after the clock trees, mode func at SS and FF

set start clock_tree
set mode func
source [file dirname [info script]]/setup.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -skip_pin_swap
repair_hold 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(BUILD)/tree_repair.odb
