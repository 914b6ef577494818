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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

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

# build
synthesize -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$level.v
