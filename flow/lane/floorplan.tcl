# Lane floorplan stage

set build $::env(LANE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source [file dirname [info script]]/setup.tcl
read_verilog $::env(LANE_NETLIST)
link_design bde_lane
read_sdc $::env(LANE_SDC)

# outline
# The core is sized for the netlist after the scan swap, which replaces each
# DFFHQN by its larger SDFH twin, at the starting utilization.
set db [ord::get_db]
set block [ord::get_db_block]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $square}]
}
set utilization $::env(LANE_UTILIZATION)
set aspect $::env(LANE_ASPECT)
set core_area [expr {$cell_area / $utilization}]
set site_width 0.054
set row_height 0.270
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin $::env(LANE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M1-M6

# The pins go in after the grid so that they can keep clear of its M5 straps.
set script_dir [file dirname [info script]]
source $script_dir/taps.tcl
source $script_dir/power.tcl
source $script_dir/pins.tcl
source $script_dir/scan_swap.tcl

# save
report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
