# Timing of the final lane in one mode at one corner

set build $::env(LANE_BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
read_db $build/final.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/bde_lane.$mode.sdc
read_spef $build/final.spef

set name [string tolower final_${mode}_$corner]
set out [open $build/reports/$name.txt w]
puts $out "mode $mode\ncorner $corner"
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach side {max min} {
        set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        set worst ""
        set total 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts $out [format "%s_wns_%s_ps %s\n%s_tns_%s_ps %.1f" $check $clock $worst $check $clock $total]
    }
}
close $out
report_checks -path_delay max -group_path_count 3 -digits 1 > $build/reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $build/reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${name}_electrical.txt
puts [read [open $build/reports/$name.txt]]
