# Technology, cells, macros and the lane abstract

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(LANE_LEF)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

source $platform/setRC.tcl
