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
