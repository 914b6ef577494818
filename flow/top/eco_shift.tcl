# bde hold ECO of mode shift at SS and FF

# Scan paths reach only scan inputs, so the buffers added here leave mode
# func alone.
set start eco
set mode shift
set stage eco_shift
source [file dirname [info script]]/eco_round.tcl
