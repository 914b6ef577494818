# Hold repair of mode shift, at SS and FF

set build $::env(LANE_BUILD)
read_db $build/tree_repair.odb
source [file dirname [info script]]/setup.tcl

# In shift both clock ports carry scan_clk, so scan_en and the chains see
# the crossing flops' late branches, which mode func does not time.
set ::clock_tree_built 1
read_sdc constraints/bde_lane.shift.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# scan_en is free in this mode, so its buffer tree, which the repairs of mode
# func can't see, is held to the SDC's transition limit here.
repair_design -slew_margin 10 -cap_margin 10
repair_hold 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# save
write_db $build/scan_repair.odb
write_def $build/scan_repair.def
