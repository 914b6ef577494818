# bde clock balance on extracted wires, mode func at SS

set start routed
set mode func
set stage clock_eco
set edits [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/eco_round.tcl
