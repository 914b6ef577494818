# Lane pins

# Spreads the named pins evenly along one edge in the order given, on M3 and
# M5 in turn. A pin that would fall on an M5 strap goes on M3 instead.
proc place_edge_pins {names y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set left [expr {[$die xMin] / double($units) + 1.0}]
    set right [expr {[$die xMax] / double($units) - 1.0}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                    lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                }
            }
        }
    }
    set step [expr {($right - $left) / [llength $names]}]
    set index 0
    foreach name $names {
        set x [expr {$left + ($index + 0.5) * $step}]
        set layer [expr {$index % 2 ? "M5" : "M3"}]
        foreach strap $straps {
            if {abs($x - $strap) < 0.3} { set layer M3 }
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# north: four banks in order, bank_up between banks 1 and 2
set north {}
for {set bank 0} {$bank < 4} {incr bank} {
    if {$bank == 2} { lappend north bank_up }
    foreach port {bank_cl_rd bank_cl_wr bank_mem_rd bank_mem_wr} {
        lappend north "$port\[$bank\]"
    }
    for {set bit [expr {14 * $bank}]} {$bit < 14 * ($bank + 1)} {incr bit} {
        lappend north "bank_cl_addr\[$bit\]" "bank_mem_addr\[$bit\]"
    }
    for {set byte [expr {8 * $bank}]} {$byte < 8 * ($bank + 1)} {incr byte} {
        lappend north "bank_cl_be\[$byte\]" "bank_mem_be\[$byte\]"
        for {set bit [expr {8 * $byte}]} {$bit < 8 * ($byte + 1)} {incr bit} {
            lappend north "bank_cl_wdata\[$bit\]" "bank_mem_wdata\[$bit\]" "bank_mem_rdata\[$bit\]"
        }
    }
}

# south: data of the even bank, control, clocks and scan, data of the odd bank
proc spine_word {first} {
    set names {}
    for {set byte $first} {$byte < $first + 8} {incr byte} {
        lappend names "spine_req_be\[$byte\]"
        for {set bit [expr {8 * $byte}]} {$bit < 8 * ($byte + 1)} {incr bit} {
            lappend names "spine_req_data\[$bit\]" "spine_rsp_data\[$bit\]"
        }
    }
    return $names
}
proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
set south [spine_word 0]
lappend south spine_req_valid spine_req_ready spine_req_write spine_req_pair
lappend south {*}[bus spine_req_index 14] {*}[bus spine_req_mask 2] {*}[bus spine_req_tag 5]
lappend south spine_req_gen {*}[bus spine_req_row 8] {*}[bus spine_win_occ 8]
lappend south rst_div2_n clk_div2 scan_en {*}[bus scan_in 8]
lappend south {*}[bus scan_out 8] clk_core rst_core_n
lappend south spine_rsp_valid spine_rsp_ready spine_rsp_write spine_rsp_pair
lappend south {*}[bus spine_rsp_mask 2] {*}[bus spine_rsp_tag 5] spine_rsp_gen {*}[bus spine_rsp_row 8]
lappend south {*}[spine_word 8]

suppress_message PPL 70
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
place_edge_pins $north [expr {[$die yMax] / double($units)}]
place_edge_pins $south [expr {[$die yMin] / double($units)}]

# every port must have been named above
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] is not in the lane's pin order"
    }
}
