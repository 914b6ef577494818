# bde timing and clock figures of the final layout, one mode at one corner

set start final
set mode $::env(MODE)
set corner $::env(CORNERS)
source [file dirname [info script]]/setup.tcl
read_spef $::env(BUILD)/final.spef
# The SDC again, so that the port budgets' reference is the register at the
# mean arrival on the extracted wires, as sign-off takes it.
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]

set name [string tolower final_${mode}_$corner]
set lines [list "mode $mode" "corner $corner"]

# Slack by clock
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  foreach side {max min} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} continue
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    lappend lines [format "%s_%s_wns_ps %.1f" $check $clock $worst]
    lappend lines [format "%s_%s_tns_ps %.1f" $check $clock $total]
    lappend lines [format "%s_%s_failing %d" $check $clock $failing]
  }
}

# Clock figures
# Latency of a register clock pin is midway between early and late
# arrival of its active edge. Lane registers count as the pin's arrival
# plus the lane's Liberty latency, which the timer adds at the pin.
proc latency {pin} {
  set rise [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  set fall [expr {([get_property $pin arrival_max_fall] + [get_property $pin arrival_min_fall]) / 2.0}]
  expr {min($rise, $fall)}
}
if {$mode eq "func"} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap one [get_property $pin clocks] { get_name $one }]
    if {[llength $clocks] != 1} continue
    set instance [sta::sta_to_db_inst [$pin instance]]
    if {[[$instance getMaster] isBlock] || [regexp {^u_clocks\.u_divider\.div[24]_(enable|phase)} [$instance getName]]} continue
    dict set arrivals $clocks [get_full_name $pin] [latency $pin]
  }
  foreach clock {clk_core clk_div2 clk_div4 clk_fab} {
    set values [dict values [dict get $arrivals $clock]]
    lappend lines [format "insertion_%s_mean_ps %.1f" $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    lappend lines [format "skew_%s_ps %.1f" $clock [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  foreach pin {clk_core clk_div2} {
    set values [lmap one [get_pins u_lane*/$pin] { latency $one }]
    lappend lines [format "lane_%s_pin_mean_ps %.1f" $pin [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    lappend lines [format "lane_%s_pin_spread_ps %.1f" $pin [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }

  # Each register pair of a crossing path, once, from the worst setup path
  # into each endpoint
  foreach {from to} {clk_core clk_div2 clk_div2 clk_core clk_core clk_div4 clk_div4 clk_core clk_div2 clk_div4 clk_div4 clk_div2} {
    set worst 0.0
    set pairs 0
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} continue
      set start_clock [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
      set end_clock [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
      set start_name [get_full_name $start_clock]
      set end_name [get_full_name $end_clock]
      if {![dict exists $arrivals $from $start_name] || ![dict exists $arrivals $to $end_name]} continue
      set gap [expr {abs([dict get $arrivals $to $end_name] - [dict get $arrivals $from $start_name])}]
      set worst [expr {max($worst, $gap)}]
      incr pairs
    }
    lappend lines [format "crossing_%s_to_%s_pairs %d" $from $to $pairs]
    lappend lines [format "crossing_%s_to_%s_skew_ps %.1f" $from $to $worst]
  }
}

set out [open $::env(BUILD)/reports/$name.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(BUILD)/reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(BUILD)/reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/reports/${name}_electrical.txt
