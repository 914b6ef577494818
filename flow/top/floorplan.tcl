# bde floorplan

source [file dirname [info script]]/views.tcl
read_verilog $::env(NETLIST)
link_design bde
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# Macros are placed on a 0.432 um grid, the least common multiple of the
# site width and the M3, M4 and M5 pitches, so that their pins land on the
# top's tracks.
set grid 0.432
proc on_grid {value} {
  expr {floor($value / $::grid + 1e-6) * $::grid}
}
proc place_block {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
}

# Die and rows
# The die follows from the lane abstract: four lanes in a row with at most
# 12 um between them and 24 um at each end, and a 2:1 outline whose spine
# holds the 84 um SRAMs with at least 9 um above and below. The 106.812 x
# 72.090 um lane gives 511.248 x 255.624 um, where the 2:1 outline sets the
# height and leaves a spine of 111.444 um.
set lane_master [[$block findInst u_lane0] getMaster]
set lane_width [expr {[$lane_master getWidth] / 1000.0}]
set lane_height [expr {[$lane_master getHeight] / 1000.0}]
set lane_pitch [on_grid [expr {$lane_width + 12.0}]]
set die_width [expr {4 * $lane_width + 3 * 12.0 + 2 * 24.0}]
set die_height [expr {max($die_width / 2, 2 * $lane_height + 102.0)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl

# Lanes
# Lanes 0 to 3 face north (R0) and 4 to 7 face south (MX), west to east,
# with their bank edge on the die edge. The pitch is rounded down to the
# grid, which leaves channels of 11.988 um.
set lane_start [on_grid [expr {($die_width - 3 * $lane_pitch - $lane_width) / 2}]]
for {set k 0} {$k < 8} {incr k} {
  set x [expr {$lane_start + ($k % 4) * $lane_pitch}]
  if {$k < 4} {
    place_block u_lane$k $x [expr {$die_height - $lane_height}] R0
  } else {
    place_block u_lane$k $x 0 MX
  }
}

# SRAMs
# The SRAMs stand upright in the middle of the spine. The four of the
# write and reply buffers are at the west end, 36 um in from the edge so
# that the parser and the reply builder fit in front of them, and the two
# of the slot model at the east end, past the last crossbar tap, so that
# only the staging buses run by them. Each faces its pins west, with an
# 18 um channel in front for its registers and hold buffers. With 12 um the
# west channels overflowed in global routing, because the lanes' spine
# nets also run down through them.
set host_srams {}
set slot_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {[string match *slot_model* [$inst getName]]} {
    lappend slot_srams [$inst getName]
  } else {
    lappend host_srams [$inst getName]
  }
}
if {[llength $host_srams] != 4 || [llength $slot_srams] != 2} {
  error "expected four buffer SRAMs and two slot-model SRAMs, found: $host_srams $slot_srams"
}
set sram_master [[$block findInst [lindex $slot_srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / 1000.0}]
set sram_height [expr {[$sram_master getHeight] / 1000.0}]
set sram_channel 18.0
set sram_pitch [expr {ceil(($sram_width + $sram_channel) / $grid) * $grid}]
set sram_y [expr {round(($die_height - $sram_height) / 2 / 2.16) * 2.16}]
set x [on_grid 36.0]
foreach name [lsort -dictionary $host_srams] {
  place_block $name $x $sram_y R0
  set x [expr {$x + $sram_pitch}]
}
# The slot-model pair ends 8 um short of the east edge, so that the staging
# pins there keep a path to the spine on M2 and M4.
set x [on_grid [expr {$die_width - 8.0 - $sram_width - $sram_pitch}]]
foreach name [lsort -dictionary $slot_srams] {
  place_block $name $x $sram_y R0
  set x [expr {$x + $sram_pitch}]
}

# Bank pins
# Each bank port is placed on the die edge right over the lane pin that it
# is wired to, on the same layer and with the same shape, so the two meet
# without a wire.
for {set k 0} {$k < 8} {incr k} {
  set lane [$block findInst u_lane$k]
  foreach iterm [$lane getITerms] {
    set mterm [$iterm getMTerm]
    if {![string match bank_* [$mterm getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "u_lane$k/[$mterm getName] is not wired straight to one port"
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set width [expr {([$box xMax] - [$box xMin]) / 1000.0}]
    set height [expr {([$box yMax] - [$box yMin]) / 1000.0}]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {$k < 4 ? $die_height - $height / 2 : $height / 2}]
    place_pin -pin_name [[lindex $bterms 0] getName] -layer $layer \
      -location [list $x $y] -pin_size [list $width $height]
  }
}

# Other pins
# Staging ports and their flags on the east edge, the rest on the west edge.
set east {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match bank_* $name] || [$bterm getSigType] in {POWER GROUND}} continue
  if {[string match stg_* $name]} {
    lappend east $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names $west -region left:10-[expr {$die_height - 10}]
set_io_pin_constraint -pin_names $east -region right:10-[expr {$die_height - 10}]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/scan_swap.tcl

write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
