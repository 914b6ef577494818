# Top constraints on the final layout, one mode at SS
#
# Sign-off's constraint audit takes about 90 minutes a mode at the top, so
# this check serves between layouts. Any warning or error while the mode's
# SDC is read or checked fails it in make, and so does an unconstrained
# endpoint outside the two kinds below.

source flow/top/views.tcl
read_db $::env(BUILD)/final.odb
set ::clock_tree_built 1
read_spef $::env(BUILD)/final.spef
set mode $::env(MODE)

# The bank nets have no wire, which the top floorplan check holds them to.
suppress_message STA 3366

puts "constraints: begin"
read_sdc $::env(TOP_CHECK_SDC)
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
puts "constraints: end"

# Unconstrained endpoints
# Input ports that nothing loads (AHB address and data bits that no
# register decodes) are no paths. In mode func the scan inputs reach SI
# pins in all four clock trees and are bounded by set_max_delay alone.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set counts [dict create unloaded_input 0 scan_input 0 other 0]
foreach line [split $listing \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
    if {![llength $loads]} {
      dict incr counts unloaded_input
      continue
    }
  }
  set pin [get_pins -quiet $name]
  if {$mode eq "func" && [llength $pin]} {
    set starts [get_fanin -to $pin -startpoints_only -flat]
    if {[llength $starts] && [llength [lsearch -all -inline -not -glob [lmap start $starts { get_full_name $start }] {scan_in\[*\]}]] == 0} {
      dict incr counts scan_input
      continue
    }
  }
  puts "constraints: unconstrained endpoint $name"
  dict incr counts other
}
puts "constraints: [dict get $counts unloaded_input] unloaded inputs, [dict get $counts scan_input] endpoints behind scan inputs only, [dict get $counts other] other unconstrained endpoints"
if {[dict get $counts other]} {
  error "constraints: [dict get $counts other] unconstrained endpoints"
}
