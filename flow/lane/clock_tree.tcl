# Lane clock tree stage

set build $::env(LANE_BUILD)
read_db $build/placed.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(LANE_SDC)
set_routing_layers -signal M1-M6

# tree
# The platform prices clock wires at 51 ohm/um, but the trunks go on M5 at
# 19, so the estimate would build a slower tree than the one routed.
# The tree is built of SLVT buffers. Each clock gate's branch carries a root
# buffer of its own under the gate, and with RVT buffers that made the
# lane's mean insertion at SS 226 ps against the ungated tree's 195, more
# than the top's insertion target leaves room for. In SLVT it is about
# 136 ps. The gates are SLVT too, so the whole lane tree scales alike from
# SS to FF and the gated flops stay with the port registers at every corner.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -max_skew 30 -max_sink_slew 80
estimate_parasitics -placement

# crossing registers
# The top clocks the lane's clk_div2 registers 75 ps after its clk_core
# registers at SS. The clk_core flops of the gearbox crossings sit behind
# two more buffers on their leaf nets, which clock them about 50 ps after
# the rest of their domain and keep each crossing pair well inside 100 ps.
set core_clocks [all_registers -clock clk_core -edge_triggered -clock_pins]
set core_crossing {}
foreach path [find_timing_paths -from [all_registers -clock clk_div2] -to [all_registers -clock clk_core] \
    -group_path_count 100000 -endpoint_path_count 1] {
    dict set core_crossing [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK 1
}
set ends {}
foreach path [find_timing_paths -from [all_registers -clock clk_core] -to [all_registers -clock clk_div2] \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
}
foreach pin [get_fanin -to $ends -startpoints_only] {
    if {[lsearch -exact $core_clocks $pin] >= 0} {
        dict set core_crossing [get_full_name $pin] 1
    }
}

# Registers on port paths must stay within 5% of the period of the mean
# arrival, so the crossing flops among them get one buffer only.
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]]/CLK 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set port_registers [get_full_name $pin] 1
}
set groups {}
foreach name [dict keys $core_crossing] {
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    set kind [expr {[dict exists $port_registers $name] ? "port" : "inner"}]
    dict lappend groups [list $net $kind] $name
}
puts "crossing: [dict size $core_crossing] clk_core flops in [dict size $groups] groups"
set index 0
# A leaf net can hold up to 32 flops, so each delay chain
# drives at most 12 of them and keeps the clock edge within the SDC's limit.
dict for {group names} $groups {
    set cells [expr {[lindex $group 1] eq "port" ? {BUFx2_ASAP7_75t_R} : {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R}}]
    for {set first 0} {$first < [llength $names]} {incr first 12} {
        set part [lrange $names $first [expr {$first + 11}]]
        foreach cell $cells {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $part] \
                -buffer_name crossing_delay_$index -net_name crossing_clock_$index
            incr index
        }
    }
}

detailed_placement
estimate_parasitics -placement
report_clock_skew

# save
write_db $build/clock_tree.odb
write_def $build/clock_tree.def
