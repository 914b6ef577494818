# Clock insertion, skew and crossing report of the flat engine at one corner, mode func

source [file dirname [info script]]/flat_session.tcl

# A figure that can't be read ends the report with an error.
proc figure {value what} {
  if {![string is double -strict $value]} {
    error "flat clocks: no figure for $what (got '$value')"
  }
  return $value
}

proc level_of {name} {
  set level [lindex [split $name /] 0]
  if {$level in $::lane_names} { return $level }
  return top
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register arrivals
# The latency of a register is midway between the early and late arrival of
# the rising edge at its clock pin, counted from the clk_core port (or the
# clk_fab port). The divider's phase flags and falling-edge enable flops
# are clocked on a branch of their own, just behind the divider's gates,
# and are counted apart.
set domains {clk_core clk_div2 clk_div4 clk_fab}
set falling [lmap pin [all_registers -fall_clock [all_clocks] -clock_pins] { get_full_name $pin }]
set arrival [dict create]
set register_clock [dict create]
set divider_registers 0
set slew_worst 0.0
set slew_worst_pin ""
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set slew [tcl::mathfunc::max [figure [get_property $pin slew_max_rise] "rising slew at $cell"] \
    [figure [get_property $pin slew_max_fall] "falling slew at $cell"]]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_worst_pin [get_full_name $pin]
  }
  if {[regexp {^u_clocks\.u_divider\.div[24]_(enable|phase)} $cell]} {
    incr divider_registers
    continue
  }
  if {[get_full_name $pin] in $falling} {
    error "flat clocks: $cell is clocked on the falling edge, which this report has no rule for"
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $domains} {
    error "flat clocks: $cell is clocked by '$clocks', not by one of $domains"
  }
  set late [figure [get_property $pin arrival_max_rise] "late arrival at $cell"]
  set early [figure [get_property $pin arrival_min_rise] "early arrival at $cell"]
  dict set arrival $cell [expr {($late + $early) / 2.0}]
  dict set register_clock $cell [lindex $clocks 0]
}

# insertion and skew of each domain
set lines [list "corner $corner" "mode $mode" "lane_spef $lane_spef" "top_spef $top_spef" {*}$annotation_lines]
lappend lines "divider_registers $divider_registers"
lappend lines [format "clock_pin_slew_max_ps %.1f" $slew_worst]
lappend lines "clock_pin_slew_worst $slew_worst_pin"
foreach domain $domains {
  set values {}
  set lane_values {}
  set top_values {}
  dict for {cell clock} $register_clock {
    if {$clock ne $domain} continue
    lappend values [dict get $arrival $cell]
    if {[level_of $cell] eq "top"} {
      lappend top_values [dict get $arrival $cell]
    } else {
      lappend lane_values [dict get $arrival $cell]
    }
  }
  if {![llength $values]} {
    error "flat clocks: $domain reaches no register"
  }
  set average($domain) [mean $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend lines "registers_$domain [llength $values]"
  lappend lines "lane_registers_$domain [llength $lane_values]"
  lappend lines [format "insertion_%s_mean_ps %.1f" $domain $average($domain)]
  foreach {part part_values} [list top $top_values lanes $lane_values] {
    if {[llength $part_values]} {
      lappend lines [format "insertion_%s_%s_mean_ps %.1f" $domain $part [mean $part_values]]
    }
  }
  lappend lines [format "insertion_%s_min_ps %.1f" $domain $low]
  lappend lines [format "insertion_%s_max_ps %.1f" $domain $high]
  lappend lines [format "skew_%s_ps %.1f" $domain [expr {$high - $low}]]
}

# lane clock pins
foreach lane $lane_names {
  foreach port {clk_core clk_div2} {
    set pin [get_pins $lane/$port]
    set late [figure [get_property $pin arrival_max_rise] "late arrival at $lane/$port"]
    set early [figure [get_property $pin arrival_min_rise] "early arrival at $lane/$port"]
    lappend lines [format "lane_pin_%s_%s_ps %.1f" $lane $port [expr {($late + $early) / 2.0}]]
  }
}

# bank-port registers
# The lane registers that a bank input reaches, or that reach a bank output,
# against the mean of their domain
set bank_cells {}
foreach pin [get_fanout -from [get_ports {bank_cl_* bank_mem_rdata[*]}] -endpoints_only -flat] {
  if {![get_property $pin is_port]} { lappend bank_cells [get_full_name [get_cells -of_objects $pin]] }
}
foreach pin [get_fanin -to [get_ports {bank_mem_addr[*] bank_mem_wdata[*] bank_mem_be[*] bank_mem_rd[*] bank_mem_wr[*] bank_up[*]}] \
    -startpoints_only -flat] {
  if {![get_property $pin is_port]} { lappend bank_cells [get_full_name [get_cells -of_objects $pin]] }
}
set bank_cells [lsort -unique $bank_cells]
if {![llength $bank_cells]} {
  error "flat clocks: no register behind the bank ports"
}
set bank_worst -1.0
set bank_worst_cell ""
foreach cell $bank_cells {
  if {![dict exists $arrival $cell]} {
    error "flat clocks: no arrival at bank register $cell"
  }
  set offset [expr {[dict get $arrival $cell] - $average([dict get $register_clock $cell])}]
  if {abs($offset) > $bank_worst} {
    set bank_worst [expr {abs($offset)}]
    set bank_worst_cell $cell
    set bank_worst_signed $offset
  }
}
lappend lines "bank_registers [llength $bank_cells]"
lappend lines [format "bank_offset_ps %.1f" $bank_worst]
lappend lines [format "bank_offset_worst %s %+.1f" $bank_worst_cell $bank_worst_signed]

# crossings
# Slack is the worst path into each endpoint of the crossing. The skew of a
# crossing is taken over every pair of registers that meet on one of its
# paths, capture minus launch, with the launching registers found in each
# endpoint's fan-in. A crossing is named by where its registers sit: a lane
# copy, the top, or the top and a lane.
set crossings {}
set pair_paths [dict create]
set boundary_pairs [dict create]
foreach from {clk_core clk_div2 clk_div4} {
  foreach to {clk_core clk_div2 clk_div4} {
    if {$from eq $to} continue
    set worst [dict create]
    set endpoints [dict create]
    foreach side {max min} {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
          -group_path_count 10000000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[get_property $start is_port] || [get_property $end is_port]} continue
        dict incr pair_paths ${from}_to_$to,$side
        set start_cell [get_full_name [get_cells -of_objects $start]]
        set end_cell [get_full_name [get_cells -of_objects $end]]
        set start_level [level_of $start_cell]
        set end_level [level_of $end_cell]
        set place [expr {$start_level eq $end_level ? $start_level : "${start_level}_to_$end_level"}]
        set key ${from}_to_${to}_$place
        set slack [figure [get_property $path slack] "slack into $end_cell"]
        if {![dict exists $worst $key,$side] || $slack < [dict get $worst $key,$side]} {
          dict set worst $key,$side $slack
        }
        dict lappend endpoints $key $end
      }
    }
    dict for {key ends} $endpoints {
      set ends [lsort -unique $ends]
      set gaps {}
      set worst_gap -1.0
      set worst_pair ""
      foreach end $ends {
        set end_cell [get_full_name [get_cells -of_objects $end]]
        foreach start [get_fanin -to $end -startpoints_only -flat -trace_arcs enabled] {
          if {[get_property $start is_port]} continue
          set start_cell [get_full_name [get_cells -of_objects $start]]
          if {![dict exists $register_clock $start_cell] || [dict get $register_clock $start_cell] ne $from} continue
          set gap [expr {[dict get $arrival $end_cell] - [dict get $arrival $start_cell]}]
          lappend gaps $gap
          if {[level_of $start_cell] ne [level_of $end_cell]} {
            dict set boundary_pairs ${from}_to_$to "$start_cell $end_cell" 1
          }
          if {abs($gap) > $worst_gap} {
            set worst_gap [expr {abs($gap)}]
            set worst_pair "$start_cell $end_cell"
          }
        }
      }
      if {![llength $gaps]} {
        error "flat clocks: no register pair found on crossing $key"
      }
      foreach side {max min} {
        if {![dict exists $worst $key,$side]} {
          error "flat clocks: crossing $key has no [expr {$side eq "max" ? "setup" : "hold"}] path"
        }
      }
      lappend crossings $key
      lappend lines "crossing_${key}_endpoints [llength $ends]"
      lappend lines [format "crossing_%s_setup_slack_ps %.1f" $key [dict get $worst $key,max]]
      lappend lines [format "crossing_%s_hold_slack_ps %.1f" $key [dict get $worst $key,min]]
      lappend lines "crossing_${key}_pairs [llength $gaps]"
      lappend lines [format "crossing_%s_skew_min_ps %.1f" $key [tcl::mathfunc::min {*}$gaps]]
      lappend lines [format "crossing_%s_skew_max_ps %.1f" $key [tcl::mathfunc::max {*}$gaps]]
      lappend lines [format "crossing_%s_skew_worst_ps %.1f" $key $worst_gap]
      lappend lines "crossing_${key}_worst_pair $worst_pair"
    }
  }
}
lappend lines "crossings [lsort $crossings]"

# endpoint counts of each clock pair
# A pair with no path, and a pair with no register pair across the lane
# boundary, still gets its line, so that the crossing report can say so.
foreach from {clk_core clk_div2 clk_div4} {
  foreach to {clk_core clk_div2 clk_div4} {
    if {$from eq $to} continue
    set pair ${from}_to_$to
    foreach side {max min} check {setup hold} {
      set count [expr {[dict exists $pair_paths $pair,$side] ? [dict get $pair_paths $pair,$side] : 0}]
      lappend lines "clock_pair_${pair}_${check}_endpoints $count"
    }
    set count [expr {[dict exists $boundary_pairs $pair] ? [dict size [dict get $boundary_pairs $pair]] : 0}]
    lappend lines "clock_pair_${pair}_boundary_pairs $count"
  }
}

# clk_fab handshakes
# The SDC bounds these paths with set_max_delay -ignore_clock_latency and
# cuts their hold checks, so the slack is against the bound and the clock
# arrivals play no part.
set handshakes {}
foreach {from to} {clk_fab clk_core clk_fab clk_div2 clk_fab clk_div4 clk_core clk_fab clk_div2 clk_fab clk_div4 clk_fab} {
  set key ${from}_to_$to
  foreach side {max min} check {setup hold} {
    set count 0
    set worst ""
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 10000000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} continue
      incr count
      set start_cell [get_full_name [get_cells -of_objects $start]]
      set end_cell [get_full_name [get_cells -of_objects $end]]
      set slack [figure [get_property $path slack] "slack into $end_cell"]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path "$start_cell $end_cell"
      }
    }
    lappend lines "handshake_${key}_${check}_endpoints $count"
    if {$count} {
      lappend lines [format "handshake_%s_%s_slack_ps %.1f" $key $check $worst]
      lappend lines "handshake_${key}_${check}_worst_path $worst_path"
      if {$check eq "setup"} { lappend handshakes $key }
    }
  }
}
lappend lines "handshakes [expr {[llength $handshakes] ? [lsort $handshakes] : "none"}]"
lappend lines "lane_netlist $lane_netlist"
lappend lines "top_netlist $top_netlist"

set report_file [setting CLOCK_REPORT $out_dir/clocks_$corner.txt]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
