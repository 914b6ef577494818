# Scan chains of the top's own flops

# The top's own chains follow the 64 lane chains on scan_in and scan_out.
# Each stays inside one of the four clock trees and should hold at most
# 1,000 flops.
set chain_limit 1000
set chain_first 64
set chain_count [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in?*}]] - $chain_first}]
set clocks {clk_core clk_div2 clk_div4 clk_fab}

set domain [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [lmap one [get_property $pin clocks] { get_name $one }]
  if {[llength $clock] != 1} {
    error "scan flop [$inst getName] is clocked by '$clock', not by one clock"
  }
  dict set domain $inst $clock
}
set flops [dict create]
foreach clock $clocks { dict set flops $clock {} }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain $inst]} {
    error "scan flop [$inst getName] is on none of $clocks"
  }
  dict lappend flops [dict get $domain $inst] $inst
}

# Each tree with flops gets one chain, and each further chain goes to the
# tree whose chains are longest.
set chains [dict create]
set used 0
foreach clock $clocks {
  dict set chains $clock [expr {[llength [dict get $flops $clock]] > 0}]
  incr used [dict get $chains $clock]
}
for {} {$used < $chain_count} {incr used} {
  set longest ""
  set length 0
  foreach clock $clocks {
    set count [dict get $chains $clock]
    if {$count == 0} continue
    set each [expr {[llength [dict get $flops $clock]] / double($count)}]
    if {$each > $length} {
      set longest $clock
      set length $each
    }
  }
  dict incr chains $longest
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

# Chains
# A tree's flops are cut into stripes by x, one a chain. Each chain runs
# east along the lower half of its stripe and back west along the upper
# half, so it starts and ends towards the scan pins on the west edge.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain $chain_first
set chain_lengths {}
foreach clock $clocks {
  set count [dict get $chains $clock]
  if {$count == 0} continue
  set members [lsort -command by_x [dict get $flops $clock]]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set part [lsort -command by_y [lrange $members [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]]
    set half [expr {[llength $part] / 2}]
    set order [concat [lsort -command by_x [lrange $part 0 [expr {$half - 1}]]] \
                      [lsort -decreasing -command by_x [lrange $part $half end]]]

    # The last flop must not be the first stage of a synchronizer.
    if {[llength $order] > 1 && [string match *sync_first* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # The top's scan inputs drive nothing in the RTL, so each gets a net and
    # a port buffer here.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_in_net$chain]
      $port connect $net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer$chain]
    [$buffer findITerm A] connect $net
    set previous [odb::dbNet_create $block scan_in_buffered$chain]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation {*}[[lindex $order 0] getLocation]
    $buffer setPlacementStatus PLACED
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties the top's scan outputs low. Where the port already has a
    # buffer, the last flop drives it; otherwise the port moves to a net of
    # its own with a new buffer from the last flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver "NULL"
    if {[$port getNet] ne "NULL"} { set driver [[$port getNet] getFirstOutput] }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      if {[$port getNet] ne "NULL"} { $port disconnect }
      set net [odb::dbNet_create $block scan_out_net$chain]
      $port connect $net
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$chain]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[[lindex $order end] getLocation]
      $buffer setPlacementStatus PLACED
    }
    puts "scan chain $chain: $clock, [llength $order] flops"
    lappend chain_lengths $chain $clock [llength $order]
    if {[llength $order] > $chain_limit} {
      puts "scan chain $chain: over the limit of $chain_limit flops"
    }
    incr chain
  }
}

# Ties and nets left with nothing to drive
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect
