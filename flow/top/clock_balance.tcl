# Root delays on extracted wires
# The tree stage sets its root delays on estimated wires, which read the
# lane pins about 75 ps and the top's registers about 55 ps later at SS than
# the routed trees. Here each branch is measured on the extracted wires and
# gets the root delay it still lacks. Delay can only be added, so a branch
# that is already late moves every target later by as much.

source [file dirname [info script]]/clock_targets.tcl
proc refresh_parasitics {} {}
proc branch_driver {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no clock branch driver $pattern"
}

# Weak tree buffers
# The tree builder balances with BUFx4f and BUFx6f, also high in a tree,
# where one build clocked an eighth of clk_div2's registers 40 ps
# late behind a BUFx4f whose loads saw 88 ps of clock slew at SS. Each tree
# buffer whose loads see more than 72 ps (90% of the clock-path limit) on
# the extracted wires becomes a BUFx12f before the branches are measured.
set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ni {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}} continue
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
  }
  if {$worst > 72} {
    puts [format "weak tree buffer %s (%s): %.1f ps at its loads" [$inst getName] [[$inst getMaster] getName] $worst]
    $inst swapMaster $strong_buffer
    incr upsized
  }
}
puts "weak tree buffers: $upsized made BUFx12f"

set lane_core_pins [get_pins u_lane*/clk_core]
set lane_div2_pins [get_pins u_lane*/clk_div2]
set core_registers {}
foreach pin [clock_pins clk_core] {
  if {![regexp {^u_clocks\.u_divider\.div[24]_(enable|phase)} [get_full_name $pin]]} {
    lappend core_registers $pin
  }
}
set div2_registers [clock_pins clk_div2]
set div4_registers [clock_pins clk_div4]
set fab_registers [clock_pins clk_fab]

# The top's divided registers are judged by themselves against their band
# (678.3 to 749.7 ps at SS). Stopping within 10 ps of 685 ps left clk_div4
# at 676.9 ps in one build, and the later rounds took it to 674.0. They are
# aimed at 692 ps instead and get a delay cell wherever that brings them
# closer (a gap of 7.5 ps or more, half a cell), so they end within about
# 8 ps of it; the crossing pairs with the top's clk_core registers (about
# 610 ps) then stay within 100 ps.
set top_divided_target [expr {$divided_target + 7}]
set shortfall [expr {max(0.0, [mean_arrival $lane_core_pins] - $lane_core_target,
  [mean_arrival $lane_div2_pins] - $lane_div2_target, [mean_arrival $core_registers] - $core_target,
  [mean_arrival $div2_registers] - $top_divided_target, [mean_arrival $div4_registers] - $top_divided_target)}]
puts [format "shortfall: %.1f ps" $shortfall]
foreach name {core_target divided_target top_divided_target lane_core_target lane_div2_target} {
  set $name [expr {[set $name] + $shortfall}]
}

set fab_start [mean_arrival $fab_registers]
set div2_start [mean_arrival $div2_registers]

delay_to [branch_driver {clock_core_common[0-9]*}] $lane_core_pins $lane_core_target lanes_core_balance
delay_to [branch_driver {clock_lanes_div2[0-9]*}] $lane_div2_pins $lane_div2_target lanes_div2_balance
delay_to [branch_driver {clock_core_registers[0-9]*}] $core_registers $core_target core_balance
# The phase branch keeps its place behind the gates (see the clock tree
# stage).
set phase_registers [get_pins {u_clocks.u_divider.div2_enable*/CLK u_clocks.u_divider.div4_enable*/CLK
  u_clocks.u_divider.div2_phase*/CLK u_clocks.u_divider.div4_phase*/CLK}]
delay_to [branch_driver {clock_phases[0-9]*}] $phase_registers \
  [expr {[latency [get_pins u_clocks.u_divider.u_div2_gate/A]] + $phase_delay}] phases_balance
delay_to u_clocks.u_div2_mux.u_buffer $div2_registers $top_divided_target div2_balance 7.5
delay_to u_clocks.u_div4_mux.u_buffer $div4_registers $top_divided_target div4_balance 7.5

# clk_fab keeps its depth below the mux equal to the clk_div2 tree's.
delay_to u_clocks.u_fab_mux.u_buffer $fab_registers \
  [expr {$fab_start + [mean_arrival $div2_registers] - $div2_start}] fab_balance

# Test clock path
# In mode shift the divided trees take clk_core at the muxes' test inputs,
# straight from the divider branch, and in mode func through the divider's
# gates. Flat timing at FF put the lanes' clk_div2 pins 29 ps earlier in
# shift than in func (25 ps after their clk_core pins instead of 54), and a
# lane's hold from its clk_div2 to its clk_core registers, all on scan_clk
# in shift, missed by 0.2 ps. One SLVT buffer ahead of the three test
# inputs moves every divided tree about 10 ps later at FF in mode shift
# alone.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL \
  -load_pins [get_pins {u_clocks.u_div2_mux.u_select/A1 u_clocks.u_div4_mux.u_select/A1 u_clocks.u_fab_mux.u_select/A1}] \
  -buffer_name test_clock_delay -net_name test_clock_net
