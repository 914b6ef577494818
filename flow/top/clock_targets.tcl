# Clock latency targets and root delays, shared by the clock tree stage and
# the clock balance round on extracted wires

# Root delays are SLVT buffers, whose delay varies less from SS to FF than
# RVT's, closer to the wire-heavy trees of the lane branches. That keeps the
# top's registers and the lanes' port registers aligned at FF as well.
set delay_cell BUFx4f_ASAP7_75t_SL

proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[lmap one [get_property $pin clocks] { get_name $one }] eq $clock
        && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Latency targets
# Register insertion from the clk_core port at SS is 595 ps for clk_core
# and 714 ps for the divided clocks, each within 5%. The top's own clk_core
# registers are mostly crossing flops (reset stages, schedule counter), so
# the bands are set 78 ps apart instead of 119 (607 and 685 ps). That keeps
# every crossing pair within 100 ps and brings each lane's clk_div2 pin as
# close to its clk_core pin as the 5% bands allow. Each lane pin is due at
# its band less the mean latency of the lane's port registers, which the
# lane writes beside its views, so that the lanes' bank and spine registers
# are clocked with the top's own registers. The lanes' gated flops and
# crossing flops come after their port registers, which lifts the mean of
# all clk_core registers about that far above the target; 607 keeps that
# mean inside its band.
set core_target 607
set divided_target 685
# The divider's phase and enable flops, after the divider's gates (see the
# clock tree stage)
set phase_delay 190
set latency_file [open $::env(LANE_VIEWS)/bde_lane_latency_ss.txt]
set lane_latency [read $latency_file]
close $latency_file
foreach clock {clk_core clk_div2} {
  if {![regexp -line "^$clock (\\S+)\$" $lane_latency -> value] || ![string is double -strict $value]} {
    error "no $clock latency in the lane's latency file"
  }
  set lane_register_latency($clock) $value
}

# The tree aims the lanes' bank registers at the top's own clk_core
# registers. The bank rounds then move each lane branch to where the top's
# view of its bank windows is centred, which the lane's bank pads widen.
set lane_core_target [expr {$core_target - $lane_register_latency(clk_core)}]
set lane_div2_target [expr {$divided_target - $lane_register_latency(clk_div2)}]
puts "lane pin targets: clk_core $lane_core_target ps, clk_div2 $lane_div2_target ps"

# Latency of a clock pin, midway between early and late arrival. The
# earlier of the two edges is the active one, which also serves the
# falling-edge flops behind the divider's inverter.
proc latency {pin} {
  set rise [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  set fall [expr {([get_property $pin arrival_max_fall] + [get_property $pin arrival_min_fall]) / 2.0}]
  expr {min($rise, $fall)}
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [latency $pin]}]
  }
  expr {$total / [llength $pins]}
}
# Adds delay cells right behind a driver until the mean arrival at the
# pins is within a tolerance (10 ps unless given) of the target. Small gaps
# take a BUFx2.
proc delay_to {driver pins target name {tolerance 10}} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 10} {incr round} {
    refresh_parasitics
    set gap [expr {$target - [mean_arrival $pins]}]
    if {$gap < $tolerance} break
    set cells [lrepeat [expr {max(1, int($gap / 30))}] $::delay_cell]
    if {$gap < 25} { set cells BUFx2_ASAP7_75t_SL }
    foreach cell $cells {
      set net [[[$block findInst $driver] findITerm Y] getNet]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -buffer_name ${name}_delay -net_name ${name}_delay_net
    }
  }
  refresh_parasitics
  puts [format "%s: %.1f ps (target %.1f)" $name [mean_arrival $pins] $target]
}

