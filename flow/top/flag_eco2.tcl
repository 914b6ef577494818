# bde flag outputs' hold chains trimmed again after the bank rounds, whose
# reference branch moves the port budgets' reference, on the open tools'
# extraction as sign-off's; mode func at SS and FF

set start bank_eco2
set mode func
set stage flag_eco2
set edits [file dirname [info script]]/flag_trim.tcl
set spef $::env(BUILD)/bank_eco2.open.spef
source [file dirname [info script]]/eco_round.tcl
