# Scan chains

# Follows a clock net back through buffers, inverters and clock gates to its
# port.
proc clock_port {net} {
    while {[set bterms [$net getBTerms]] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [lindex $inputs 0]
    }
    return [[lindex $bterms 0] getName]
}

set block [ord::get_db_block]
set flops {clk_core {} clk_div2 {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', not a lane clock port"
    }
    dict lappend flops $clock $inst
}

# chains by clock tree
# Each clock first gets the chains that its flop count needs under the length
# limit, and the rest of the eight go one by one to the clock whose chains are
# longest.
set max_length $::env(LANE_CHAIN_LENGTH)
set counts {}
dict for {clock members} $flops {
    dict set counts $clock [expr {max(1, int(ceil([llength $members] / double($max_length))))}]
}
while {[tcl::mathop::+ {*}[dict values $counts]] < 8} {
    set longest ""
    dict for {clock count} $counts {
        set length [expr {[llength [dict get $flops $clock]] / double($count)}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr counts $longest
}
if {[tcl::mathop::+ {*}[dict values $counts]] > 8} {
    error "the lane's flops need more than eight chains of $max_length"
}

# Each clock's flops are cut into vertical stripes by x, one a chain. A chain
# climbs the left half of its stripe and comes back down the right half, so
# that it starts and ends near the scan pins on the south edge.
set chain 0
dict for {clock count} $counts {
    set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $flops $clock]]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    if {$size > $max_length} {
        error "$clock needs chains of $size flops, over $max_length"
    }
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set part [lrange $members [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
        set half [expr {[llength $part] / 2}]
        set up [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $part 0 [expr {$half - 1}]]]
        set down [lsort -decreasing -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $part $half end]]
        set order [concat $up $down]

        # A chain must not end on the first stage of a synchronizer.
        if {[llength $order] > 1 && [string match *sync* [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # Synthesis drives each scan output from a tie cell, through a port
        # buffer where it put one. The last QN takes the tie's place.
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver [$port_net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            $input disconnect
            $input connect $previous
        } else {
            if {$driver ne "NULL"} { $driver disconnect }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $port_net
            $buffer setLocation {*}[[lindex $order end] getLocation]
            $buffer setPlacementStatus PLACED
        }
        puts "scan chain $chain: $clock, [llength $order] flops"
        incr chain
    }
}

# tie cells that drove only the scan outputs
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
    if {$output eq "NULL" || $output eq ""} {
        odb::dbInst_destroy $inst
    } elseif {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}
global_connect
