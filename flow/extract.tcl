# Extraction of a stage's DEF by the open tools
# Sign-off extracts each layout in its own OpenROAD session. The router's
# own extraction read about 2.4% less capacitance on the long wires of the
# top's lane clock tree, which put the lane clock pins up to 6 ps early at
# FF, more than the bank ports' windows can spare. The final parasitics of
# both levels, and those that the top's last ECO round times on, come from
# this session instead, which gives the same SPEF as sign-off's.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}
read_def $::env(DEF)
source [file dirname [info script]]/via_resistance.tcl
set_kit_via_resistance $platform
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
