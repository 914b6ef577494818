# Netlists of a level's final DEF, with and without supply pins

source [file dirname [info script]]/flat_libraries.tcl
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}
read_def $::env(VIEWS_DEF)

# The flow's final netlist leaves out taps and fill, and so do these. The
# one without supplies is only compared with the flow's.
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(VIEWS_PLAIN)
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $::env(VIEWS_POWER)
