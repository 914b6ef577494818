# Picture of the routed top from DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(LANE_LEF)
read_def $::env(DEF)

# Signal routing on M2 to M7 over the cells, without the supply straps,
# fill, taps or pins
set options {}
foreach layer {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Instances/Physical/Welltap Misc/Instances/Pins} {
  lappend options -display_option [list $hidden false]
}
save_image -width 1000 {*}$options $::env(IMAGE)
