# Clock report of one stage at one corner

set build $::env(LANE_BUILD)
set stage $::env(LANE_STAGE)
read_db $build/$stage.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
source scripts/clock_report.tcl
