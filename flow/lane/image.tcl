# Picture of the lane at one stage

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set stage $::env(LANE_IMAGE_STAGE)
read_def $::env(LANE_BUILD)/$stage.def

# Cells, pins and upper wires, without rails, fill or names
set options {}
foreach layer {M1 M2 V1 V2 V3 V4} {
    lappend options -display_option [list Layers/$layer false]
}
foreach hidden {Instances/Physical/Welltap Instances/Physical/Endcap {Instances/Physical/Fill cell} Misc/Instances/Names Misc/Instances/Pins} {
    lappend options -display_option [list $hidden false]
}
save_image {*}$options -width 900 $::env(LANE_BUILD)/bde_lane_$stage.png
