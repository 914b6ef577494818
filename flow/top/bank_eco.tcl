# bde bank port windows on extracted wires, mode func at SS and FF

set start flag_eco
set mode func
set stage bank_eco
set edits [file dirname [info script]]/bank_windows.tcl
source [file dirname [info script]]/eco_round.tcl
