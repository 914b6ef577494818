# Top outline, lane rows and channels, on a layout of the top
#
# The specification's floorplan: a 2:1 die, four lanes on the north edge
# (R0, bank pins up) and four on the south edge (MX, bank pins down), each
# row's lanes at most TOP_CHANNEL_MAX um apart (12), and every bank port on
# the lane pin it is wired to, with no wire between them. Reads TOP_DEF with
# the kit's LEFs and the lane's LEF (TOP_LANE_LEF); prints one line a figure
# and fails on any fault.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_LANE_LEF)
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set channel_max $::env(TOP_CHANNEL_MAX)
set faults 0
proc fault {text} {
  puts "top floorplan FAIL: $text"
  incr ::faults
}
proc um {value} {
  expr {$value / $::units}
}

# outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
puts [format "top floorplan: die %.3f x %.3f um, %.0f um2, aspect %.3f" $width $height [expr {$width * $height}] $aspect]
if {abs($aspect - 2.0) > 0.02} {
  fault [format "die aspect %.3f, target 2" $aspect]
}

# lane rows
set rows [dict create north {} south {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bde_lane"} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$box yMax] == [$die yMax] && $orient eq "R0"} {
    dict lappend rows north [list [$box xMin] [$box xMax] [$inst getName]]
  } elseif {[$box yMin] == [$die yMin] && $orient eq "MX"} {
    dict lappend rows south [list [$box xMin] [$box xMax] [$inst getName]]
  } else {
    fault "[$inst getName] ($orient) is on neither edge with its bank pins out"
  }
}
set lane_master [[ord::get_db] findMaster bde_lane]
if {$lane_master eq "NULL"} { error "no bde_lane in the LEFs" }
puts [format "top floorplan: lane outline %.3f x %.3f um" [um [$lane_master getWidth]] [um [$lane_master getHeight]]]
set widest 0.0
dict for {edge lanes} $rows {
  if {[llength $lanes] != 4} {
    fault "[llength $lanes] lanes on the $edge edge, target 4"
    continue
  }
  set lanes [lsort -integer -index 0 $lanes]
  set gaps {}
  for {set i 1} {$i < 4} {incr i} {
    set gap [um [expr {[lindex $lanes $i 0] - [lindex $lanes [expr {$i - 1}] 1]}]]
    lappend gaps [format %.3f $gap]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $channel_max || $gap < 0} {
      fault [format "channel of %.3f um between %s and %s, at most %s" $gap \
        [lindex $lanes [expr {$i - 1}] 2] [lindex $lanes $i 2] $channel_max]
    }
  }
  puts "top floorplan: $edge lanes [join [lmap lane $lanes { lindex $lane 2 }] {, }], channels [join $gaps {, }] um"
}

# bank ports on their lane pins
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match bank_* [$bterm getName]]} continue
  incr ports
  set net [$bterm getNet]
  set pins [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] getName] eq "bde_lane" ? $iterm : [continue]} }]
  if {[llength $pins] != 1 || [llength [$net getITerms]] != 1} {
    fault "[$bterm getName] reaches [llength [$net getITerms]] pins, not one lane pin"
    continue
  }
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_box [[lindex $pins 0] getBBox]
  if {[$port_box xMax] < [$pin_box xMin] || [$port_box xMin] > [$pin_box xMax] ||
      [$port_box yMax] < [$pin_box yMin] || [$port_box yMin] > [$pin_box yMax]} {
    fault "[$bterm getName] does not lie on its lane pin"
  }
  if {[$net getWire] ne "NULL"} {
    fault "[$bterm getName] has a wire to its lane pin"
  }
}
puts [format "top floorplan: %d bank ports, widest channel %.3f um (at most %s)" $ports $widest $channel_max]
if {$ports != 7688} {
  fault "$ports bank ports, target 7,688"
}
if {$faults} {
  error "top floorplan: $faults faults"
}
puts "top floorplan: PASS"
