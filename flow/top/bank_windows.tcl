# Bank port windows
# Each bank port lies on its lane pin, so a bank input is timed from the
# port budgets' reference register (one of the top's clk_core registers) to
# the lane's bank registers, and a bank output the other way. Only the
# clock trees set these windows. After the earlier rounds the inputs had
# 5.2 to 6.0 ps between setup and hold at SS, and at FF they missed hold by
# up to 2.5 ps while the outputs kept 6.6 to 8.9 ps of hold.
#
# Two causes, two edits:
#
# * The reference branch (the root delays and the top registers' RVT tree)
#   and the lane branch (an RVT tree with longer wires) shrink by different
#   amounts from SS to FF, so a tree aligned at SS leaves the lanes late at
#   FF. The top registers' tree buffers of the upper four levels become
#   their SLVT twins and SLVT delay buffers go in ahead of the root until
#   the registers' mean at SS is back within 5 ps. A twin saves about 3.4
#   times as much delay at SS as at FF, and an SLVT buffer adds about 1.6
#   times as much, so the reference branch arrives later at FF. With the
#   root alone this gained about 4 ps, and one build then still missed hold
#   at FF by 4.6 ps on the inputs with setup at SS 3.3 ps short, so the
#   window was too narrow to centre. The four levels widened each lane's
#   input window (setup at SS plus hold at FF) by about 23 ps.
# * The lanes' pins sit up to 7.8 ps apart at SS, and the four lanes of
#   the east half, behind longer wires, shrink less from SS to FF than the
#   west four. The buffers of the lanes' tree that serve some lanes but not
#   all are sized, among the kit's buffers of the three thresholds, for the
#   widest least margin of their lanes' inputs (setup and hold at SS, hold
#   at FF) and outputs (setup at SS, hold at SS and FF).
#
# The round's session holds SS and FF. clk_core is a primary clock, so its
# latency is that of each corner. The parasitics are the open tools'
# extraction, as sign-off's, and the SDC is read again once they are in,
# so that the budgets' reference is the register at the mean arrival on
# the extracted wires, as sign-off takes it.

set block [ord::get_db_block]
read_sdc $::env(SDC_FUNC)

proc worst_slack_of {side corner args} {
  set paths [find_timing_paths {*}$args -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "no $side path at $corner for $args" }
  get_property [lindex $paths 0] slack
}

# Bank pins of lane i: inputs are endpoints, outputs lead to top ports.
proc lane_pins {i kind} {
  if {$kind eq "in"} {
    return [get_pins "u_lane$i/bank_cl_* u_lane$i/bank_mem_rdata*"]
  }
  get_pins "u_lane$i/bank_mem_addr* u_lane$i/bank_mem_wdata* u_lane$i/bank_mem_be* u_lane$i/bank_mem_rd\[*\] u_lane$i/bank_mem_wr\[*\] u_lane$i/bank_up"
}
proc lane_windows {i} {
  set ins [lane_pins $i in]
  set outs [lane_pins $i out]
  list \
    [worst_slack_of max SS -to $ins] [worst_slack_of min SS -to $ins] [worst_slack_of min FF -to $ins] \
    [worst_slack_of max SS -through $outs] [worst_slack_of min SS -through $outs] [worst_slack_of min FF -through $outs]
}
proc report_windows {label} {
  for {set i 0} {$i < 8} {incr i} {
    puts [format "%s u_lane%d: in setup SS %.1f hold SS %.1f hold FF %.1f, out setup SS %.1f hold SS %.1f hold FF %.1f ps" \
      $label $i {*}[lane_windows $i]]
  }
}
report_windows before

# Reference branch
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "no driver on [$net getName]"
}
set root ""
foreach inst [$block getInsts] {
  if {[string match clkbuf_0_clock_core_registers_net* [$inst getName]]} {
    set root $inst
  }
}
if {$root eq ""} { error "no root buffer of the top registers' tree" }
if {[string match *_ASAP7_75t_SL [[$root getMaster] getName]]} {
  puts "reference branch: [$root getName] is [[$root getMaster] getName] already"
} else {
  source [file dirname [info script]]/clock_targets.tcl
  set core_registers {}
  foreach pin [clock_pins clk_core] {
    if {![regexp {^u_clocks\.u_divider\.div[24]_(enable|phase)} [get_full_name $pin]]} {
      lappend core_registers $pin
    }
  }
  set before [mean_arrival $core_registers]
  set twins 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_([0-3])_.*clock_core_registers_net} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_SL twin]} { error "[$inst getName] $master is not RVT" }
    replace_cell [get_cells [$inst getName]] [get_lib_cells $twin]
    incr twins
  }
  set delays 0
  while {[mean_arrival $core_registers] < $before - 5 && $delays < 8} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets [[[$root findITerm A] getNet] getName]] \
      -buffer_name core_window_delay -net_name core_window_net
    incr delays
  }
  puts [format "reference branch: %d tree buffers as their SLVT twins and %d BUFx4f_ASAP7_75t_SL ahead, top registers at %.1f ps (%.1f before) at SS" \
    $twins $delays [mean_arrival $core_registers] $before]
  report_windows reference
}

# Lane branch buffers
# Every buffer of the lanes' tree that serves some lanes but not all is
# sized in turn, the widest branches first and the leaves twice, since a
# leaf's size also loads its neighbour's leaf net. Each is given the kit's
# buffer that leaves the widest least margin over the lanes below it. A
# resized buffer's nets are routed again, which moved a lane's windows by
# up to 3 ps from the estimate, so the round runs a second time on its own
# routed result, where a change must gain at least $bank_gain ps.
set candidates {}
foreach vt {R L SL} {
  foreach size {4f 5 6f 8 10 12 12f 16f} {
    lappend candidates BUFx${size}_ASAP7_75t_$vt
  }
}
set lanes_below [dict create]
for {set i 0} {$i < 8} {incr i} {
  set net [[[$block findInst u_lane$i] findITerm clk_core] getNet]
  while 1 {
    set driver [net_driver $net]
    if {![string match clkbuf_*_clock_lanes_core_net* [$driver getName]]} break
    dict lappend lanes_below [$driver getName] $i
    set net [[$driver findITerm A] getNet]
  }
}
proc least_margin {lanes} {
  set least 1e9
  foreach i $lanes {
    set least [tcl::mathfunc::min $least {*}[lane_windows $i]]
  }
  return $least
}
proc size_for_windows {name lanes} {
  set cell [get_cells $name]
  set inst [[ord::get_db_block] findInst $name]
  set best [[$inst getMaster] getName]
  set best_margin [least_margin $lanes]
  foreach candidate $::candidates {
    replace_cell $cell [get_lib_cells $candidate]
    set margin [least_margin $lanes]
    if {$margin > $best_margin + $::bank_gain} {
      set best $candidate
      set best_margin $margin
    }
  }
  replace_cell $cell [get_lib_cells $best]
  puts [format "%s (lanes %s): %s, least margin %.1f ps" $name [join $lanes ,] $best $best_margin]
}
set order {}
dict for {name lanes} $lanes_below {
  if {[llength $lanes] < 8} { lappend order [list $name $lanes [llength $lanes]] }
}
set order [lsort -integer -decreasing -index 2 [lsort -index 0 $order]]
set leaves [lsearch -all -inline -index 2 $order 1]
foreach entry [concat $order $leaves] {
  size_for_windows [lindex $entry 0] [lindex $entry 1]
}
report_windows after
