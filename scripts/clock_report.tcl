# Clock insertion, skew and crossing report of one corner

set corner $::env(CORNER)
set report_file $::env(CLOCK_REPORT)
file delete -force $report_file
set clocks {clk_core clk_div2}

# A figure that can't be read ends the report with an error.
proc figure {value what} {
    if {![string is double -strict $value]} {
        error "clock report: no figure for $what (got '$value')"
    }
    return $value
}

# Latency of each register clock pin, midway between early and late arrival
# of the rising edge, which the SDC puts at time 0.
proc clock_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set late [figure [get_property $pin arrival_max_rise] "late arrival at $name"]
        set early [figure [get_property $pin arrival_min_rise] "early arrival at $name"]
        dict set arrivals $name [expr {($late + $early) / 2.0}]
    }
    if {![dict size $arrivals]} {
        error "clock report: $clock reaches no register"
    }
    return $arrivals
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Largest distance from the mean, over the named clock pins of one clock.
proc spread {arrivals mean_arrival pins} {
    set worst 0.0
    set count 0
    foreach pin $pins {
        if {![dict exists $arrivals $pin]} continue
        set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean_arrival))}]
        incr count
    }
    if {!$count} {
        error "clock report: none of the port registers is clocked by this clock"
    }
    return $worst
}

# insertion and skew
set lines [list "corner $corner"]
foreach clock $clocks {
    set arrivals($clock) [clock_arrivals $clock]
    set values [dict values $arrivals($clock)]
    set average($clock) [mean $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend lines [format "insertion_%s_mean_ps %.1f" $clock $average($clock)]
    lappend lines [format "insertion_%s_min_ps %.1f" $clock $low]
    lappend lines [format "insertion_%s_max_ps %.1f" $clock $high]
    lappend lines [format "skew_%s_ps %.1f" $clock [expr {$high - $low}]]
    lappend lines [format "registers_%s %d" $clock [dict size $arrivals($clock)]]
}

# port registers
# The clock pins of the registers that a port reaches, or that reach a port
proc port_registers {inputs outputs} {
    set pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {![get_property $pin is_port]} {
            lappend pins [get_full_name [get_cells -of_objects $pin]]/CLK
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {![get_property $pin is_port]} {
            lappend pins [get_full_name $pin]
        }
    }
    return [lsort -unique $pins]
}
set bank_registers [port_registers [get_ports {bank_cl_* bank_mem_rdata[*]}] \
    [get_ports {bank_mem_addr[*] bank_mem_wdata[*] bank_mem_be[*] bank_mem_rd[*] bank_mem_wr[*] bank_up}]]
set spine_registers [port_registers [get_ports {spine_req_valid spine_req_write spine_req_pair spine_req_index[*] spine_req_mask[*] spine_req_be[*] spine_req_data[*] spine_req_tag[*] spine_req_gen spine_req_row[*] spine_rsp_ready spine_win_occ[*]}] \
    [get_ports {spine_req_ready spine_rsp_* }]]
lappend lines [format "bank_registers %d" [llength $bank_registers]]
lappend lines [format "bank_spread_ps %.1f" [spread $arrivals(clk_core) $average(clk_core) $bank_registers]]
lappend lines [format "spine_registers %d" [llength $spine_registers]]
lappend lines [format "spine_spread_ps %.1f" [spread $arrivals(clk_div2) $average(clk_div2) $spine_registers]]

# top offset
# The top delivers clk_div2 to the lane pin later than clk_core. The offset
# is given at SS and scaled at the other corners by the lane's own clk_core
# insertion, because the top's tree is built of the same cells.
set offset_ss $::env(LANE_DIV2_PIN_DELAY)
if {$corner eq "SS"} {
    set offset $offset_ss
} else {
    set reference [open $::env(CLOCK_REPORT_SS)]
    set text [read $reference]
    close $reference
    if {![regexp -line {^insertion_clk_core_mean_ps (\S+)$} $text -> reference_insertion]} {
        error "clock report: no SS insertion in $::env(CLOCK_REPORT_SS)"
    }
    set offset [expr {$offset_ss * $average(clk_core) / [figure $reference_insertion "SS insertion"]}]
}
set pin_delay(clk_core) 0.0
set pin_delay(clk_div2) $offset
lappend lines [format "div2_pin_delay_ps %.1f" $offset]

# crossings
# Each register pair of a crossing path is counted once, from the worst
# setup and hold paths into each endpoint.
foreach {from to} {clk_core clk_div2 clk_div2 clk_core} {
    set key ${from}_to_${to}
    set launch [all_registers -clock $from -edge_triggered]
    set capture [all_registers -clock $to -edge_triggered]
    set pairs {}
    foreach side {max min} {
        set paths [find_timing_paths -from $launch -to $capture -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint]
        if {![llength $paths]} {
            error "clock report: no $side path from $from to $to"
        }
        set worst ""
        foreach path $paths {
            set slack [figure [get_property $path slack] "slack from $from to $to"]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            set start [get_cells -of_objects [get_property $path startpoint]]
            set end [get_cells -of_objects [get_property $path endpoint]]
            dict set pairs [get_full_name $start]/CLK [get_full_name $end]/CLK 1
        }
        set worst_slack($side) $worst
    }
    set gaps {}
    set worst_pair ""
    set worst_gap -1
    dict for {start ends} $pairs {
        foreach end [dict keys $ends] {
            if {![dict exists $arrivals($from) $start] || ![dict exists $arrivals($to) $end]} {
                error "clock report: no arrival at $start or $end"
            }
            set gap [expr {[dict get $arrivals($to) $end] + $pin_delay($to) - [dict get $arrivals($from) $start] - $pin_delay($from)}]
            lappend gaps $gap
            if {abs($gap) > $worst_gap} {
                set worst_gap [expr {abs($gap)}]
                set worst_pair "$start $end"
            }
        }
    }
    set low [tcl::mathfunc::min {*}$gaps]
    set high [tcl::mathfunc::max {*}$gaps]
    lappend lines [format "crossing_%s_setup_slack_ps %.1f" $key $worst_slack(max)]
    lappend lines [format "crossing_%s_hold_slack_ps %.1f" $key $worst_slack(min)]
    lappend lines [format "crossing_%s_pairs %d" $key [llength $gaps]]
    lappend lines [format "crossing_%s_skew_min_ps %.1f" $key $low]
    lappend lines [format "crossing_%s_skew_max_ps %.1f" $key $high]
    lappend lines [format "crossing_%s_skew_worst_ps %.1f" $key $worst_gap]
    lappend lines "crossing_${key}_worst_pair $worst_pair"
}

set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
