# bde scan chain ends, mode shift at SS and FF

set start flag_eco2
set mode shift
set stage scan_eco
set edits [list [file dirname [info script]]/scan_tail.tcl [file dirname [info script]]/slew_fix.tcl]
source [file dirname [info script]]/eco_round.tcl
