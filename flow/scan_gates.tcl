# Clock gates in scan: the test enable of every integrated clock gate comes
# from scan_en, so that each gated flop shifts in mode shift whatever its
# functional enable holds. Synthesis ties the pin low.
proc join_gate_test_enables {block scan_enable} {
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
    puts "clock gates: $gates test enables joined to scan_en"
}
