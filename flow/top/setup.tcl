# Start of a stage after the clock trees: the saved database of stage
# $start and the constraints of mode $mode

source [file dirname [info script]]/views.tcl
read_db $::env(BUILD)/$start.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# Repair must not bring in flops, clock gates or the smallest cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
source [file dirname [info script]]/../hold_repair.tcl

# Bank nets
# Bank ports lie on the lane pins they are wired to, with no room for a
# cell between them, so repair leaves their nets alone.
set bank_nets {}
foreach bterm [$block getBTerms] {
  if {[string match bank_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend bank_nets [[$bterm getNet] getName]
  }
}
set_dont_touch [get_nets $bank_nets]

# Divider enable paths
# Each enable is launched on a rising edge and taken on the next falling
# edge, so it has half a cycle of hold margin. The enables' own history
# flops, falling edge to falling edge, share their short branch. With SS
# and FF loaded together the divider's clock gets the slow latency at the
# fast corner as well, and hold repair padded these paths by 380 ps until
# they missed setup. Repair therefore skips their hold checks, which sign-off still
# times one corner at a time. The final reports keep them.
if {$start ne "final"} {
  set_false_path -hold -to [get_pins {u_clocks.u_divider.div2_enable*/D u_clocks.u_divider.div4_enable*/D}]
}
