# bde flag outputs' hold chains trimmed, mode func at SS and FF

set start eco_shift
set mode func
set stage flag_eco
set edits [file dirname [info script]]/flag_trim.tcl
source [file dirname [info script]]/eco_round.tcl
