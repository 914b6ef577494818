# Path searches from and to single ports of the final top, timed
#
# Sign-off's constraint audit searches the paths from and to each port in
# turn. We time the same kind of search on one port of each interface, at
# SS in one mode, with sign-off's parasitics, one thread, to size its
# time-out. Prints one line a search and the mean.

set platform $::env(PLATFORM_DIR)
set_thread_count 1
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(LANE_LEF)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(TOP_DEF)
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
suppress_message STA 3366

set start [clock milliseconds]
read_sdc $::env(PROBE_SDC)
report_checks -path_delay max -group_path_count 1 -format end
puts [format "probe: sdc and first search %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

proc timed_search {direction name} {
  set port [get_ports $name]
  set start [clock microseconds]
  set paths [find_timing_paths -path_delay min_max -$direction $port -group_path_count 1 -endpoint_path_count 1]
  set seconds [expr {([clock microseconds] - $start) / 1.0e6}]
  puts [format "probe: %-4s %-28s %7.3f s %d paths" $direction $name $seconds [llength $paths]]
  return $seconds
}

set total 0.0
set count 0
foreach name $::env(PROBE_INPUTS) {
  set total [expr {$total + [timed_search from $name]}]
  incr count
}
foreach name $::env(PROBE_OUTPUTS) {
  set total [expr {$total + [timed_search to $name]}]
  incr count
}
puts [format "probe: %d searches, mean %.3f s" $count [expr {$total / $count}]]
puts "probe: ports [llength [all_inputs]] inputs, [llength [all_outputs]] outputs, [llength [get_cells *]] instances"
