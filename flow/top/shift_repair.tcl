# bde hold repair of mode shift at SS and FF

set start tree_repair
set mode shift
source [file dirname [info script]]/setup.tcl
estimate_parasitics -placement
report_worst_slack -min

# scan_en is free in this mode, so its buffer tree, which the repairs of mode
# func can't see, is held to the SDC's transition limit here.
repair_design -slew_margin 10 -cap_margin 10
repair_hold 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(BUILD)/shift_repair.odb
write_def $::env(BUILD)/shift_repair.def
