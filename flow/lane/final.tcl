# Lane fill and final database

set build $::env(LANE_BUILD)
read_db $build/pads.odb
source [file dirname [info script]]/setup.tcl

# Filler cells of all three flavours, but no decaps: those added after routing
# can break spacing to the wires already on M1 and M2.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# checks
set_thread_count $::env(ROUTE_THREADS)
drt::check_drc -output_file $build/reports/final_drc.rpt
set_thread_count $::env(THREADS)
check_antennas -report_file $build/reports/final_antenna.rpt
report_design_area

# save
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# The parasitics are extracted from this DEF by flow/extract.tcl.
