# Lane views for the top, from the routed lane

set build $::env(LANE_BUILD)
set corner $::env(CORNER)
read_db $build/final.odb
source [file dirname [info script]]/setup.tcl

# The ports' driving cells stay out of the model, which would count them
# into every arc.
set ::lane_views 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
read_spef $build/final.spef

file mkdir $build/views
set name bde_lane_[string tolower $corner]
write_timing_model -library_name $name $build/views/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/bde_lane.lef
}

# Port register latency
# The top aligns the lane's port registers with its own, and the Liberty
# model gives only the earliest and latest register. The mean arrival of
# the bank registers (clk_core) and the spine registers (clk_div2), midway
# between early and late, goes beside the views.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
proc port_register_latency {inputs outputs} {
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set total 0.0
    set count 0
    foreach register [dict keys $registers] {
        set pin [dict get $::clock_pins $register]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($late + $early) / 2.0}]
        incr count
    }
    if {!$count} { error "no port registers" }
    expr {$total / $count}
}
set bank [port_register_latency [get_ports {bank_cl_* bank_mem_rdata[*]}] \
    [get_ports {bank_mem_addr[*] bank_mem_wdata[*] bank_mem_be[*] bank_mem_rd[*] bank_mem_wr[*] bank_up}]]
set spine [port_register_latency [get_ports {spine_req_* spine_rsp_ready spine_win_occ[*]}] \
    [get_ports {spine_req_ready spine_rsp_valid spine_rsp_write spine_rsp_pair spine_rsp_mask[*] spine_rsp_tag[*] spine_rsp_gen spine_rsp_row[*] spine_rsp_data[*]}]]
set out [open $build/views/bde_lane_latency_[string tolower $corner].txt w]
puts $out [format "clk_core %.1f\nclk_div2 %.1f" $bank $spine]
close $out

