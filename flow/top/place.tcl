# bde placement

source [file dirname [info script]]/views.tcl
read_db $::env(BUILD)/floorplan.odb
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
# Repair must not bring in flops, clock gates or the smallest cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7

# Port buffers
# Bank ports join the lane pins right below them and get no buffer here,
# because the lane registers them at its edge.
set bank_nets {}
foreach bterm [$block getBTerms] {
  if {[string match bank_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend bank_nets [[$bterm getNet] getName]
  }
}
# The nets stay untouched through repair as well, because a cell on one
# would have to be wired back to a pin on the die edge under the lane.
set_dont_touch [get_nets $bank_nets]
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# Global placement
global_placement -timing_driven -routability_driven -density 0.6

source [file dirname [info script]]/scan_stitch.tcl

# Repair
# Mode func holds scan_en by case analysis, which hides the slew of its
# tree from repair_design. The case is lifted for the design repair so that
# the tree also meets the slew limit in mode shift.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement
improve_placement
check_placement -verbose

write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
write_verilog $::env(BUILD)/place.v

source [file dirname [info script]]/reports.tcl
