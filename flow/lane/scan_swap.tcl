# Scan flop swap

# The twin has two more pins, so the flop is rebuilt under its own name
# rather than swapped in place. SI is tied to the flop's own QN until the
# chains are stitched after global placement, so that no net pulls the
# flops together before then.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    dict set nets SI [dict get $nets QN]
    dict set nets SE $scan_enable
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"


source [file dirname [info script]]/../scan_gates.tcl
join_gate_test_enables $block $scan_enable
