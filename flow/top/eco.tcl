# bde timing ECO, mode func at SS and FF

set start clock_eco
set mode func
set stage eco
source [file dirname [info script]]/eco_round.tcl
