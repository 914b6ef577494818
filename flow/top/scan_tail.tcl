# Scan chain ends
# No chain may end on the first stage of a synchronizer, whose output must
# feed its second stage alone. The stitch swaps such a flop with the one
# before it, but in one build chain 65 ended on two first stages side by
# side, and the swap left the other one last. Here each top chain is traced
# back from its scan output; where its last flops are first stages, the
# nearest flop before them that is none moves to the end of the chain.
# Only scan inputs and the scan output's buffer change.

proc is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_first_stage {inst} { string match *sync_first* [$inst getName] }
proc net_driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "[$net getName] has no driver" }
  $driver getInst
}
# Loads of a net: input pins and ports
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
# The flop that drives a net, through buffers; with the input pin where the
# path's own buffers begin. Repair may share a buffer between the scan path
# and the flop's functional loads (one build fed a synchronizer's second
# stage through the buffer ahead of scan_out[65]), so the entry is the
# input of the buffer nearest the flop from which every net on to the
# start has one load only. Moving that pin moves no functional load.
proc flop_behind {net} {
  set entry ""
  set own 1
  while {1} {
    set inst [net_driver_inst $net]
    if {[is_flop $inst]} { return [list $inst $entry] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { error "[$inst getName] on a scan path is neither a flop nor a buffer" }
    if {$own && [sink_count $net] == 1} {
      set entry $input
    } else {
      set own 0
    }
    set net [$input getNet]
  }
}

# The net on every input pin of the top's cells, to show after the moves
# that only scan inputs and the scan outputs' buffers changed
proc input_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
  }
  return $nets
}
set nets_before [input_nets]
set allowed {}
# The scan output's buffers from the entry on must feed nothing else, or
# moving the entry moves functional loads with it.
proc check_scan_only {entry port} {
  set inst [$entry getInst]
  while {1} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { error "scan tail: [$inst getName] drives no net" }
    if {[sink_count $net] != 1} {
      error "scan tail: [$net getName] on the way to $port has [sink_count $net] loads, so the scan path shares it"
    }
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set inst [$iterm getInst] }
    }
  }
}

set moved 0
set movers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] || $chain < 64} continue
  lassign [flop_behind [$bterm getNet]] last out_entry
  if {![is_first_stage $last]} continue
  if {$out_entry eq ""} { error "scan_out\[$chain\] has no buffer after its last flop" }
  # Walk back along the chain to the nearest flop that is no first stage.
  set tail [list $last]
  set flop $last
  while {[is_first_stage $flop]} {
    lassign [flop_behind [[$flop findITerm SI] getNet]] flop -
    lappend tail $flop
    if {[llength $tail] > 20} { error "scan chain $chain ends on 20 first stages" }
  }
  set mover [lindex $tail end]
  set follower [lindex $tail end-1]
  # The follower takes the mover's scan input, the mover follows the last
  # flop, and the scan output follows the mover.
  set mover_in [[$mover findITerm SI] getNet]
  set follower_si [$follower findITerm SI]
  set dropped [$follower_si getNet]
  $follower_si disconnect
  $follower_si connect $mover_in
  set mover_si [$mover findITerm SI]
  $mover_si disconnect
  $mover_si connect [[$last findITerm QN] getNet]
  check_scan_only $out_entry [$bterm getName]
  lappend allowed "[[$out_entry getInst] getName]/[[$out_entry getMTerm] getName]"
  set out_old [$out_entry getNet]
  $out_entry disconnect
  $out_entry connect [[$mover findITerm QN] getNet]
  puts "scan chain $chain: [$mover getName] moved behind [$last getName]"
  incr moved
  lappend movers $mover
  # The three nets that gained a scan input, and the one that lost the
  # scan output's buffer, are routed again.
  foreach net [lsort -unique [list $mover_in [[$last findITerm QN] getNet] [[$mover findITerm QN] getNet] $out_old]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  # The buffers that fed the follower from the mover now drive nothing.
  set net $dropped
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set inst [net_driver_inst $net]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    puts "scan chain $chain: [$inst getName] removed"
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}
puts "scan tail: $moved chains changed"
set nets_after [input_nets]
set changed_inputs {}
dict for {pin net} $nets_before {
  if {[string match */SI $pin] || $pin in $allowed || ![dict exists $nets_after $pin]} continue
  if {[dict get $nets_after $pin] ne $net} { lappend changed_inputs "$pin ($net to [dict get $nets_after $pin])" }
}
if {[llength $changed_inputs]} {
  error "scan tail: [llength $changed_inputs] functional inputs changed: [lrange $changed_inputs 0 4]"
}

# Hold in mode shift on the new scan connections
# The follower keeps the mover's scan input with its hold buffers, and the
# scan output keeps its own, so only the mover's new scan input can be
# short. Hold buffers go on that pin alone, so that no path of mode func
# changes, until it keeps 5 ps of hold at SS and at FF.
proc si_hold {pin corner} {
  set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
  if {![llength $paths]} { error "no hold path to [get_full_name $pin] at $corner" }
  get_property [lindex $paths 0] slack
}
foreach mover $movers {
  set pin [get_pins [$mover getName]/SI]
  for {set count 0} {$count < 12} {incr count} {
    set worst [expr {min([si_hold $pin SS], [si_hold $pin FF])}]
    if {$worst >= 5} break
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin \
      -buffer_name scan_tail_hold -net_name scan_tail_hold_net
  }
  puts [format "scan tail: %s/SI hold %.1f ps at SS and %.1f ps at FF after %d buffers" \
    [$mover getName] [si_hold $pin SS] [si_hold $pin FF] $count]
}
