# bde fill, checks and final database

set start scan_eco
set mode func
source [file dirname [info script]]/setup.tcl

# Filler only. Decap placed after routing can break spacing to the wires
# already on M1 and M2.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set_thread_count $::env(ROUTE_THREADS)
drt::check_drc -output_file $::env(BUILD)/reports/final_drc.rpt
set_thread_count $::env(THREADS)
check_antennas -report_file $::env(BUILD)/reports/final_antenna.rpt
report_design_area

# The parasitics are extracted from this DEF by flow/extract.tcl.
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD)/final.v
