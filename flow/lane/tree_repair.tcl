# Repair after the clock tree, at SS and FF

set build $::env(LANE_BUILD)
read_db $build/clock_tree.odb
source [file dirname [info script]]/setup.tcl

# The port delays count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_wire_rc -clock -layer M5

# bank port cells
# The bank ports' buffers and the output registers behind them become SLVT.
# Their delay grows less from FF to SS than RVT's, which widens the narrow
# window that the top's derates leave at these ports (an SLVT scan flop's
# clock-to-output is 43 ps at SS and 25 ps at FF, against 71 and 35).
set bank_inputs [get_ports {bank_cl_* bank_mem_rdata[*]}]
set bank_outputs [get_ports {bank_mem_addr[*] bank_mem_wdata[*] bank_mem_be[*] bank_mem_rd[*] bank_mem_wr[*] bank_up}]
set bank_cells {}
foreach pin [get_fanout -from $bank_inputs -levels 1 -only_cells] {
    lappend bank_cells [get_full_name $pin]
}
foreach pin [get_fanin -to $bank_outputs -levels 1 -only_cells] {
    lappend bank_cells [get_full_name $pin]
}
foreach pin [get_fanin -to $bank_outputs -startpoints_only] {
    if {![get_property $pin is_port]} {
        lappend bank_cells [get_full_name [get_cells -of_objects $pin]]
    }
}
set swapped 0
foreach name [lsort -unique $bank_cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_SL} faster]} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $faster]
    $inst setDoNotTouch $held
    incr swapped
}
puts "bank port cells made SLVT: $swapped"
estimate_parasitics -placement

repair_timing -setup -setup_margin 10
repair_hold 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# save
write_db $build/tree_repair.odb
write_def $build/tree_repair.def
