# Reports after placement

estimate_parasitics -placement
file mkdir $::env(BUILD)/reports
set report $::env(BUILD)/reports/place.txt
set out [open $report w]

# Slack of each clock, over all paths and over the top's own, which
# neither start nor end at a lane or a bank port
foreach clock {clk_core clk_div2 clk_div4 clk_fab} {
  set total 0.0
  set failing 0
  set worst ""
  set own ""
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq ""} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    if {$own eq ""} {
      set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {[lsearch -glob $ends u_lane*] < 0 && [lsearch -glob $ends bank_*] < 0} { set own $slack }
    }
  }
  puts $out [format "%-9s WNS %7.1f ps, TNS %9.1f ps, %5d failing endpoints, own paths WNS %7.1f ps" \
    $clock $worst $total $failing $own]
}

# Cells and area of the top's own logic, without taps and macros
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $out [format "own cells %d, area %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
foreach {chain clock length} $chain_lengths {
  puts $out [format "scan chain %d: %s, %d flops%s" $chain $clock $length [expr {$length > $chain_limit ? ", over the limit" : ""}]]
}
close $out

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Congestion
global_route -allow_congestion -verbose
