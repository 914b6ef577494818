# bde bank port windows, second round on the first round's routed result

set start bank_eco
set mode func
set stage bank_eco2
set edits [file dirname [info script]]/bank_windows.tcl
set spef $::env(BUILD)/bank_eco.open.spef
set bank_gain 0.5
source [file dirname [info script]]/eco_round.tcl
