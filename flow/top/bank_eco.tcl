# bde bank port windows on extracted wires, mode func at SS and FF

set start flag_eco
set mode func
set stage bank_eco
set edits [file dirname [info script]]/bank_windows.tcl
set spef $::env(BUILD)/flag_eco.open.spef
set bank_gain 0.0
source [file dirname [info script]]/eco_round.tcl
