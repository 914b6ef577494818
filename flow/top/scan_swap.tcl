# Scan flops

# Every flop of the top becomes its scan twin, apart from the clock divider
# and the reset synchronizers, which stay plain. SDFH has only QN, like the
# DFFHQN it replaces, so the function is unchanged and the chains invert.
# SI loops back to the flop's own QN until the chains are stitched after
# global placement, so that no scan net pulls flops together before then.
set scan_plain {u_clocks.u_divider.*}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
  set name [$inst getName]
  set plain 0
  foreach pattern $scan_plain {
    if {[string match $pattern $name]} { set plain 1 }
  }
  if {$plain} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" && $pin eq "QN"} { set net [odb::dbNet_create $block ${name}_qn] }
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan flops: $swapped swapped"


source [file dirname [info script]]/../scan_gates.tcl
join_gate_test_enables $block $scan_enable
