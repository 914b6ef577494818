# Synthesis of bde_lane (flat) or bde (lane as a black box), at SS
# Usage: gatesyn tools/synthesis.tcl LEVEL FILE_LIST SDC OUT_DIR [LANE_LIB]

lassign $argv level file_list sdc out_dir lane_lib
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt]
    }
}
if {$level eq "bde"} {
    read_liberty $nldm/fakeram_256x128.lib
    if {$lane_lib ne "" && [file exists $lane_lib]} {
        read_liberty $lane_lib
    }
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
# DFFASRHQN stays free for the reset synchronizers, which are not scanned.
# One clock gate size only, ICGx2, for the gates that synthesis infers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_* ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ* DHL* DLL*}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set sources {}
set include_dirs {}
set list_dir [file dirname $file_list]
foreach word [regsub -all {#[^\n]*|//[^\n]*} [read [open $file_list]] {}] {
    if {[string match +incdir+* $word]} {
        foreach dir [split [string range $word 8 end] +] {
            if {$dir ne ""} { lappend include_dirs $dir }
        }
        continue
    }
    if {![file exists $word] && [file exists $list_dir/$word]} {
        set word $list_dir/$word
    }
    lappend sources $word
}
set rtl_options [list -top $level]
foreach dir $include_dirs {
    lappend rtl_options -include $dir
}
if {$level eq "bde"} {
    lappend rtl_options -blackbox bde_lane
}
read_rtl {*}$rtl_options {*}$sources
link_design $level
read_sdc -read_dir /opt/signoff $sdc

# clock gates
# Register groups that share an enable get an integrated clock gate in place
# of their hold multiplexers, up to 16 bits a gate. The registers at the
# lane's bank and spine ports and at the top's staging request port stay on
# the free-running tree, so that their clock arrival, and with it the port
# windows, does not depend on a gate. (The staging request registers also
# spread over 200 um, too far for one gate to drive.)
# The gates' test enable is tied low here and joined to scan_en with the
# scan flops after the floorplan.
# The lane's clock tree is SLVT, so its gates are too, and every cell on a
# lane clock path scales alike from SS to FF; the top's tree and gates are
# RVT.
if {$level eq "bde_lane"} {
    set gate_options {-cells ICGx2_ASAP7_75t_SL -max_bits 16}
    lappend gate_options -except {u_bank_port.design_* u_bank_port.bank_mem_* u_bank_port.bank_up
        u_bank_port.return_data u_gearbox.input_beat u_gearbox.input_valid u_gearbox.window_bits
        u_gearbox.ready_seen u_gearbox.spine_*}
} else {
    set gate_options {-cells ICGx2_ASAP7_75t_R -max_bits 16}
    lappend gate_options -except {u_engine.u_staging.stg_req_* u_engine.u_staging.request_*}
}
set_clock_gating {*}$gate_options

# build
synthesize -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$level.v
