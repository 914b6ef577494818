# Flat timing of the engine, the top with its eight lanes, in one mode at one corner

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir [setting FLAT_OUT build/scripts]
set corner [setting CORNER SS]
set_thread_count [setting THREADS 4]
file mkdir $out_dir

# libraries of the corner
# The SRAM has a typical view only, which serves every corner.
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Placement estimates
# A level that has no parasitics yet is read from its placed DEF, and the
# estimates are written out as SPEF so that the flat run reads every level
# the same way. This needs a session of its own for each level.
set estimate [setting FLAT_ESTIMATE ""]
if {$estimate ne ""} {
  if {$estimate eq "top"} {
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

# netlists
set lane_netlist [setting FLAT_LANE_NETLIST build/bde_lane/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/bde/final.v]
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier bde

set lanes [get_cells {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}]
if {[llength $lanes] != 8} {
  puts "flat timing: [llength $lanes] lane instances, not 8"
  exit 1
}

# constraints
set mode [setting MODE func]
read_sdc constraints/bde.$mode.sdc
if {[setting FLAT_CLOCKS propagated] eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# parasitics
# A corner's own SPEF (final_SS.spef beside final.spef) is taken where one exists.
proc corner_spef {path corner} {
  set own [file rootname $path]_$corner.spef
  if {[file exists $own]} { return $own }
  return $path
}
set lane_spef [corner_spef [setting FLAT_LANE_SPEF build/bde_lane/final.spef] $corner]
set top_spef [corner_spef [setting FLAT_TOP_SPEF build/bde/final.spef] $corner]
for {set lane 0} {$lane < 8} {incr lane} {
  read_spef -path u_lane$lane $lane_spef
}
read_spef $top_spef

# slack per clock
# Each clock is a path group. The other groups (gated clock, asynchronous,
# path delay) are listed below the clocks.
set name flat_${mode}_[string tolower $corner]
set out [open $out_dir/$name.txt w]
puts $out "mode $mode\ncorner $corner\nlane $lane_netlist $lane_spef\ntop $top_netlist $top_spef"
set failed 0
set clocks [lmap clock [all_clocks] { get_name $clock }]
set groups $clocks
foreach group [sta::path_group_names] {
  if {$group ni $clocks && $group ne "unconstrained"} { lappend groups $group }
}
foreach group $groups {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $out [format "%-6s %-14s no paths" $check [string map {" " _} $group]]
      continue
    }
    set worst ""
    set total 0.0
    set violations 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr violations
      }
    }
    if {$worst < 0} { set failed 1 }
    puts $out [format "%-6s %-14s wns %9.1f ps  tns %11.1f ps  violations %6d  endpoints %6d" \
      $check [string map {" " _} $group] $worst $total $violations [llength $paths]]
  }
}

# whole design
set design_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set design_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $out [format "design setup wns %.1f ps, hold wns %.1f ps" $design_setup $design_hold]
if {$design_setup < 0 || $design_hold < 0} { set failed 1 }
close $out

report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/${name}_hold.txt
puts [read [open $out_dir/$name.txt]]
if {$failed} {
  puts "flat timing $mode $corner: FAIL"
  exit 1
}
puts "flat timing $mode $corner: pass"
exit 0
