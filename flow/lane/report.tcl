# Lane placement report

set report $build/reports/placed.txt
file mkdir [file dirname $report]
set out [open $report w]

# area and cells
set block [ord::get_db_block]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $square}]
set cell_area 0.0
set tap_area 0.0
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match SDFH* [$master getName]]} { incr flops }
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $out [format "cells %d\nflops %d\nslvt_share_pct %.1f" $cells $flops [expr {100.0 * $slvt / $cells}]]
puts $out [format "cell_area_um2 %.1f\ntap_area_um2 %.1f\ncore_area_um2 %.1f" $cell_area $tap_area $core_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]

# depth of the bank-port registers behind the north edge
set top [[$block getDieArea] yMax]
set units [$block getDbUnitsPerMicron]
set depths {}
foreach inst [$block getInsts] {
    if {[string match u_bank_port.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend depths [expr {($top - [lindex [$inst getLocation] 1]) / double($units)}]
    }
}
if {[llength $depths]} {
    set depths [lsort -real $depths]
    puts $out [format "bank_port_flops %d\nbank_port_depth_median_um %.1f\nbank_port_depth_90pct_um %.1f" [llength $depths] \
        [lindex $depths [expr {[llength $depths] / 2}]] [lindex $depths [expr {[llength $depths] * 9 / 10}]]]
}

# Worst and total negative setup slack of the endpoints that a clock captures.
proc clock_slack {clock} {
    with_output_to_variable text \
        "report_checks -path_delay max -path_group $clock -format end -group_path_count 1000000 -endpoint_path_count 1"
    set worst ""
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:VIOLATED|MET)\)$} $line -> required arrival slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
    }
    return [list $worst $total]
}
estimate_parasitics -placement
foreach clock {clk_core clk_div2} {
    lassign [clock_slack $clock] worst total
    puts $out [format "wns_%s_ps %s\ntns_%s_ps %.1f" $clock $worst $clock $total]
}
close $out

# worst paths, and the worst of each interface
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/reports/placed_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $build/reports/placed_hold.txt
set ports $build/reports/placed_ports.txt
report_checks -from [get_ports {bank_cl_* bank_mem_rdata[*]}] -format end > $ports
report_checks -to [get_ports {bank_mem_addr[*] bank_mem_wdata[*] bank_mem_be[*] bank_mem_rd[*] bank_mem_wr[*] bank_up}] -format end >> $ports
report_checks -from [get_ports {spine_* rst_*}] -format end >> $ports
report_checks -to [get_ports spine_*] -format end >> $ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/placed_electrical.txt
puts [read [open $report]]
