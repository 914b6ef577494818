# Technology, cells, macros and the lane abstract

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(LANE_LEF)

# One corner from LIB_FILES, or several from CORNERS (SS, TT, FF) with the
# lane views in LANE_VIEWS. The SRAM has one typical view for all.
if {![info exists ::env(CORNERS)]} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
} else {
  define_corners {*}$::env(CORNERS)
  set nldm $platform/lib/NLDM
  foreach corner $::env(CORNERS) {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      foreach group {SIMPLE AO OA} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $nldm/fakeram_256x128.lib
    read_liberty -corner $corner $::env(LANE_VIEWS)/bde_lane_[string tolower $corner].lib
  }
}

source $platform/setRC.tcl
