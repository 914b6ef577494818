# Flat timing of the engine, the top with its eight lanes, in one mode at one corner

# placement estimates
# A level that has no parasitics yet is read from its placed DEF, and the
# estimates are written out as SPEF so that the flat run reads every level
# the same way. This needs a session of its own for each level.
if {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) ne ""} {
  source [file dirname [info script]]/flat_libraries.tcl
  if {$::env(FLAT_ESTIMATE) eq "top"} {
    read_lef [setting FLAT_LANE_LEF build/bde_lane/views/bde_lane.lef]
    read_liberty [setting FLAT_LANE_LIB build/bde_lane/views/bde_lane_ss.lib]
  }
  set def [setting FLAT_DEF ""]
  set spef [setting FLAT_SPEF ""]
  if {![file exists $def] || $spef eq ""} {
    puts "flat timing: estimates need a placed DEF ('$def') and a SPEF name ('$spef')"
    exit 1
  }
  read_def $def
  source $platform/setRC.tcl
  file delete $spef
  estimate_parasitics -placement -spef_file $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    puts "flat timing: no estimates written to $spef"
    exit 1
  }
  exit 0
}

source [file dirname [info script]]/flat_session.tcl

set name flat_${mode}_[string tolower $corner]
set lines [list "mode $mode" "corner $corner" "lane_netlist $lane_netlist" "lane_spef $lane_spef" \
  "top_netlist $top_netlist" "top_spef $top_spef" {*}$annotation_lines]

# One line of worst and total slack over paths that each end at their own endpoint
proc slack_line {check label paths} {
  if {[llength $paths] == 0} {
    return [format "%-5s %-14s none" $check $label]
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  format "%-5s %-14s wns %.1f tns %.1f failing %d endpoints %d" $check $label $worst $total $failing [llength $paths]
}

# slack per path group
# Each clock is a path group, and the other groups (gated clock,
# asynchronous, path delay) follow the clocks. Every endpoint counts once,
# with its worst path.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set groups $clocks
foreach group [sta::path_group_names] {
  if {$group ni $clocks && $group ne "unconstrained"} { lappend groups $group }
}
foreach group $groups {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    lappend lines [slack_line $check [string map {" " _} $group] $paths]
  }
}

# bank ports
# The paths from the bank inputs and to the bank outputs, which cross the
# lane's bank pins
set bank_inputs [get_ports {bank_cl_* bank_mem_rdata[*]}]
set bank_outputs [get_ports {bank_mem_addr[*] bank_mem_wdata[*] bank_mem_be[*] bank_mem_rd[*] bank_mem_wr[*] bank_up[*]}]
set bank_slacks [open $out_dir/${name}_bank.tsv w]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [concat \
    [find_timing_paths -from $bank_inputs -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] \
    [find_timing_paths -to $bank_outputs -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]]
  lappend lines [slack_line $check bank_ports $paths]
  foreach path $paths {
    puts $bank_slacks [format "%s\t%s\t%s\t%.1f" $check [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $bank_slacks

# paths inside the lanes
# Paths that start and end in one lane copy, for comparison with the lane's
# own sign-off. That one takes the lane's two clock pins as switching
# together, while here each pin gets its clock from its own top tree.
set lane_registers [dict create]
foreach cell [all_registers -cells] {
  set level [lindex [split [get_full_name $cell] /] 0]
  if {$level in $lane_names} { dict lappend lane_registers $level $cell }
}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst ""
  set worst_lane ""
  foreach lane $lane_names {
    set registers [dict get $lane_registers $lane]
    set paths [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "flat timing: no $check path inside $lane"
      exit 1
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_lane $lane
      }
    }
  }
  lappend lines [format "%-5s %-14s wns %.1f lane %s" $check inside_lanes $worst $worst_lane]
}

# whole design
set design_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set design_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
lappend lines [format "design setup wns %.1f hold wns %.1f" $design_setup $design_hold]

set out [open $out_dir/$name.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/${name}_hold.txt
