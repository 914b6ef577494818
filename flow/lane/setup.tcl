# Lane libraries of one corner, or of several for repair

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
} else {
    set corners SS
}
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner $corner]
    }
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# Repair must not bring in flops, clock gates or the smallest cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

source $platform/setRC.tcl
set_thread_count $::env(THREADS)

source [file dirname [info script]]/../hold_repair.tcl
