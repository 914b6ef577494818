# Flag outputs
# host_phase and stg_phase come from the divider's phase flags, which are
# clocked on the divider's phase branch about 380 ps ahead of the port
# budgets' reference at SS, so their paths need long hold chains. The hold
# rounds of both modes each pad them, and stg_phase once ended 144 ps over
# its setup budget at SS. Hold buffers come out of these paths, the longest
# first, while setup misses and the removal leaves 5 ps of hold at SS and
# at FF (an SLVT buffer's delay at FF taken as its SS delay over 1.6).

# The SDC is read again once the round's parasitics are in, so that the
# flags' budgets count from the register that sign-off takes as the
# reference, the one at the mean arrival on extracted wires. Read before
# them, it put stg_phase 32 ps short of the final report's setup.
read_sdc $::env(SDC_FUNC)

proc port_slack {port side corner} {
  set paths [find_timing_paths -to [get_ports $port] -path_delay $side -corner $corner]
  if {![llength $paths]} { error "no $side path to $port at $corner" }
  get_property [lindex $paths 0] slack
}

foreach port {host_phase stg_phase host_up stg_up} {
  while {[port_slack $port max SS] < 10} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max -corner SS] 0]
    set arrival {}
    foreach point [get_property $path points] {
      dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set hold_ss [port_slack $port min SS]
    set hold_ff [port_slack $port min FF]
    set best ""
    set best_delay 0.0
    dict for {name time} $arrival {
      if {![regexp {^(hold[0-9]+)/Y$} $name -> inst] || ![dict exists $arrival $inst/A]} continue
      set delay [expr {$time - [dict get $arrival $inst/A]}]
      if {$hold_ss - $delay >= 5 && $hold_ff - $delay / 1.6 >= 5 && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    if {$best eq ""} break
    set cell [get_cells $best]
    if {[llength $cell] != 1} { error "no single instance $best" }
    remove_buffers $cell
  }
  puts [format "%s: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $port \
    [port_slack $port max SS] [port_slack $port min SS] [port_slack $port min FF]]
}
