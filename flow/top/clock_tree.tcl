# bde clock trees

source [file dirname [info script]]/views.tcl
read_db $::env(BUILD)/place.odb
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
source [file dirname [info script]]/clock_targets.tcl
proc refresh_parasitics {} {
  estimate_parasitics -placement
}

proc driver_net {name pin} {
  [[[ord::get_db_block] findInst $name] findITerm $pin] getNet
}

# Divider by the clock port
# The placer pulls the divider's gates towards their enables, but every
# clock passes through them. They go next to the clk_core pin with the
# divider's flops and the three muxes, so that the lane pins, which want
# their clocks early, are not held back by a trip to the divider and back.
set port_box [[$block findBTerm clk_core] getBBox]
set cluster_x [expr {[$port_box xMax] + 6000}]
set cluster_y [$port_box yMin]
set cluster {}
foreach inst [$block getInsts] {
  if {[string match u_clocks.u_divider.* [$inst getName]] || [string match u_clocks.u_*_mux.* [$inst getName]]} {
    lappend cluster $inst
  }
}
# The gates between the divider's flops and towards its clock gates come
# along, or their wires would cross the die.
set divider_inputs [get_pins {u_clocks.u_divider.*/D u_clocks.u_divider.u_div?_gate/B}]
foreach cell [get_fanin -to $divider_inputs -only_cells -levels 4] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isBlock] || [[$inst getMaster] isSequential] || [lsearch -exact $cluster $inst] >= 0} continue
  lappend cluster $inst
}
set y $cluster_y
foreach inst $cluster {
  $inst setLocation $cluster_x $y
  $inst setPlacementStatus PLACED
  incr y 270
}

# Clock cells of the divider and muxes at their largest sizes, and the
# inverter in front of the falling-edge divider flops, which synthesis
# left at x1.
foreach {pattern size} {u_clocks.u_divider.u_div?_gate AND2x6 u_clocks.*_buffer BUFx12f} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
    }
  }
}
set inverter [[[driver_net [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] \
  u_clocks.u_divider.div2_enable*] 0] CLK] getFirstOutput] getInst]
$inverter swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_R]

# The inverter joins the divider's flops by the clock port. Left where the
# placer put it, 110 um away, its wires gave the enable flops a clock slew
# of 70 ps at TT.
$inverter setLocation $cluster_x [expr {$cluster_y - 270}]
$inverter setPlacementStatus PLACED

# Branches
# The top's clk_core registers, the divider gates and each clock's lane
# pins get branches of their own, so that each can be delayed alone. The
# test inputs of the muxes sit on the divider branch, which keeps mode
# shift close to mode func.
# The port budgets count from the mean arrival of every clk_core register
# of the top, so the divider keeps only six flops off the register tree:
# the two phase flags and the four falling-edge enable flops behind the
# inverter, which sit on a phase branch of their own (see "Phase branch"
# below). The divider's reset stages and counter are ordinary clk_core
# registers on the register tree.
set divider_pins {}
set core_registers {}
set phase_pins {}
foreach iterm [[driver_net u_clocks.u_divider.u_div2_gate A] getITerms] {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {![$iterm isInputSignal] || [string match u_lane* $name]} continue
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[$iterm getInst] eq $inverter || [regexp {^u_clocks\.u_divider\.div[24]_phase} $name]} {
    lappend phase_pins $pin
  } elseif {[string match u_clocks.* $name] && ![[[$iterm getInst] getMaster] isSequential]} {
    lappend divider_pins $pin
  } else {
    lappend core_registers $pin
  }
}
if {[llength $phase_pins] != 3} { error "expected the inverter and two phase flops on the clk_core root net, found [llength $phase_pins] pins" }
set lane_core_pins [get_pins u_lane*/clk_core]
set lane_div2_pins [get_pins u_lane*/clk_div2]
set branch_location [list [expr {$cluster_x / 1000.0 + 3}] [expr {$cluster_y / 1000.0}]]
set core_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $core_registers -location $branch_location \
  -buffer_name clock_core_registers -net_name clock_core_registers_net]
set divider_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -location $branch_location \
  -load_pins $divider_pins \
  -buffer_name clock_divider -net_name clock_divider_net]
set phase_buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -location $branch_location \
  -load_pins $phase_pins \
  -buffer_name clock_phases -net_name clock_phases_net]
set lane_core_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $lane_core_pins -location $branch_location \
  -buffer_name clock_lanes_core -net_name clock_lanes_core_net]
set lane_div2_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $lane_div2_pins -location $branch_location \
  -buffer_name clock_lanes_div2 -net_name clock_lanes_div2_net]
# The top's clk_core registers and the lanes' clk_core pins share one root
# buffer, and the lanes' root delay goes below it. The port budgets'
# reference register and the lanes' bank registers then share that much of
# their clock paths, and the derates on it cancel.
set common_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -location $branch_location \
  -load_pins [get_pins [list [$core_buffer getName]/A [$lane_core_buffer getName]/A]] \
  -buffer_name clock_core_common -net_name clock_core_common_net]

# The div2 lane branch leaves the mux ahead of its buffer, beside the
# register tree rather than below it.
set input [$lane_div2_buffer findITerm A]
$input disconnect
$input connect [driver_net u_clocks.u_div2_mux.u_select Y]

# SRAM clock pins
# The SRAM clock pins are taken off before the trees are built, or the tree
# builder gives them a macro tree of their own. They go back on the clk_div2
# register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# Trees
set tree_nets {}
foreach inst [list $core_buffer $lane_core_buffer $lane_div2_buffer] {
  lappend tree_nets [[$inst findITerm Y] getNet]
}
foreach name {u_clocks.u_div2_mux.u_buffer u_clocks.u_div4_mux.u_buffer u_clocks.u_fab_mux.u_buffer} {
  lappend tree_nets [driver_net $name Y]
}
# Clock gates
# A net behind a clock gate gets no tree of its own here unless it is
# listed, and the tree builder does not balance a listed one against the
# rest, so each gate drives its flops (16 at most) alone where they lie
# close together. Synthesis picked ICGx2; ICGx4 keeps the edge at those
# flops sharp. Where a gate's flops spread over more than 50 um (half
# perimeter), as on the crossbar's buses to the lanes, the gate's net gets
# a tree of its own.
set gates 0
set spread 0
set wide_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx2_ASAP7_75t_R"} continue
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > 50 * [$block getDbUnitsPerMicron]} {
    lappend tree_nets $net
    lappend wide_gates $inst
    incr spread
  }
}
puts "clock gates: $gates made ICGx4, $spread spread wide with a tree of their own"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
  -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 25 -max_sink_slew 80
estimate_parasitics -placement

# Wide gates
# The tree behind a wide gate is not balanced against the rest, so its flops
# come late by that tree's depth. Each such gate takes its clock from one
# level further up the register tree at a time, while its flops stay more
# than 15 ps later than the mean of their clock's flops.
proc gated_flops {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend pins {*}[gated_flops [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}
set moved 0
foreach gate $wide_gates {
  set flops [gated_flops [[$gate findITerm GCLK] getNet]]
  set clock [get_name [lindex [get_property [lindex $flops 0] clocks] 0]]
  for {set level 0} {$level < 4} {incr level} {
    estimate_parasitics -placement
    set late [expr {[mean_arrival $flops] - [mean_arrival [clock_pins $clock]]}]
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$late < 15 || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set upper [[[$driver getInst] findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $upper
    incr moved
  }
  puts [format "wide gate %s: %d flops of %s, %.1f ps after their clock's mean" [$gate getName] [llength $flops] $clock $late]
}
puts "wide gates: $moved moves up the tree"

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from
# the net above the leaf of the nearest clk_div2 flop on the free-running
# tree (a gated flop's leaf is its clock gate, which has no such net).
set div2_registers {}
foreach pin [clock_pins clk_div2] {
  set leaf [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  if {[[[$leaf getFirstOutput] getInst] findITerm A] ne "NULL"} { lappend div2_registers $pin }
}
set index 0
foreach sram $srams {
  set box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance 1e12
  foreach pin $div2_registers {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] flop_x flop_y
    set d [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest [sta::sta_to_db_inst [$pin instance]]
    }
  }
  set leaf [[[$nearest findITerm CLK] getNet] getFirstOutput]
  set parent [[[$leaf getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] clock_sram_buffer_$index]
  set net [odb::dbNet_create $block clock_sram_$index]
  incr index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation [expr {$pin_x - 3000}] $pin_y
  $buffer setPlacementStatus PLACED
}
global_connect

# Root delays
# Where the lanes or the divided trees can't be reached in time, every
# target moves later by the largest shortfall, so that lanes and top stay
# aligned and the bank ports keep their budget. The insertion targets are
# then missed by that much. Delays go in below the muxes, which leaves the
# lane branches and the scan clock's path alone.
set lane_core_pins [get_pins u_lane*/clk_core]
set lane_div2_pins [get_pins u_lane*/clk_div2]
set div2_registers [clock_pins clk_div2]
set div4_registers [clock_pins clk_div4]
set fab_registers [clock_pins clk_fab]
estimate_parasitics -placement
set shortfall [expr {max(0.0, [mean_arrival $lane_core_pins] - $lane_core_target,
  [mean_arrival $lane_div2_pins] - $lane_div2_target,
  [mean_arrival $div2_registers] - $divided_target, [mean_arrival $div4_registers] - $divided_target)}]
puts [format "shortfall: %.1f ps" $shortfall]
foreach name {core_target divided_target lane_core_target lane_div2_target} {
  set $name [expr {[set $name] + $shortfall}]
}
delay_to [$common_buffer getName] $lane_core_pins $lane_core_target lanes_core
delay_to [$lane_div2_buffer getName] $lane_div2_pins $lane_div2_target lanes_div2
set div2_registers [clock_pins clk_div2]
set div4_registers [clock_pins clk_div4]
set fab_registers [clock_pins clk_fab]
delay_to [$core_buffer getName] $core_registers $core_target core

# Phase branch
# The enable flops must change while the gates' clk_core is low: from
# their falling edge to the gates' next rising edge they have half a
# period, less their clock-to-output (113 ps at SS for the x1 flop), the
# uncertainty and the derates. On the register tree they would miss that
# by about 300 ps, and with the phase flags there as well the half cycle
# from flag to enable failed both ways in a trial build (gating -30 ps,
# enable setup -7 ps at SS). The six flops go on one branch, aimed
# phase_delay (clock_targets.tcl) after the gates' clk_core: the gating
# check keeps about 100 ps at SS, and the six pull the mean of the top's
# clk_core registers by about a third of what the nine root flops of
# before did. The phase flags take the counter from the register tree a
# cycle later and the enables take the flags half a cycle later, both on
# paths with hundreds of ps to spare.
set phase_registers [get_pins {u_clocks.u_divider.div2_enable*/CLK u_clocks.u_divider.div4_enable*/CLK
  u_clocks.u_divider.div2_phase*/CLK u_clocks.u_divider.div4_phase*/CLK}]
if {[llength $phase_registers] != 6} { error "expected the divider's six phase and enable flops, found [llength $phase_registers]" }
delay_to [$phase_buffer getName] $phase_registers \
  [expr {[latency [get_pins u_clocks.u_divider.u_div2_gate/A]] + $phase_delay}] phases
delay_to u_clocks.u_div2_mux.u_buffer $div2_registers $divided_target div2
delay_to u_clocks.u_div4_mux.u_buffer $div4_registers $divided_target div4

# clk_fab shares the divided trees' scan clock in mode shift, so its tree
# below the mux is brought to the depth of the clk_div2 tree.
set div2_depth [expr {[mean_arrival $div2_registers] - [get_property [get_pins u_clocks.u_div2_mux.u_buffer/Y] arrival_max_rise]}]
set fab_root [get_property [get_pins u_clocks.u_fab_mux.u_buffer/Y] arrival_max_rise]
delay_to u_clocks.u_fab_mux.u_buffer $fab_registers [expr {$fab_root + $div2_depth}] fab

detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach clock {clk_core clk_div2 clk_div4 clk_fab} {
  set pins [lsearch -all -inline -not -regexp [lmap pin [clock_pins $clock] { get_full_name $pin }] {^u_clocks\.u_divider\.div[24]_(enable|phase)}]
  set pins [lmap name $pins { get_pins [string map {[ \\[ ] \\]} $name] }]
  set values [lmap pin $pins { latency $pin }]
  puts [format "%s: %d registers, mean %.1f ps, min %.1f, max %.1f" $clock [llength $pins] \
    [mean_arrival $pins] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
report_clock_skew

write_db $::env(BUILD)/clock_tree.odb
write_def $::env(BUILD)/clock_tree.def
