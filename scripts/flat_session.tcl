# The engine flat in one session: both netlists, each level's parasitics, the top's SDC

source [file dirname [info script]]/flat_libraries.tcl

# netlists
set lane_netlist [setting FLAT_LANE_NETLIST build/bde_lane/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/bde/final.v]
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier bde

set lane_names {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
if {[llength [get_cells $lane_names]] != 8} {
  puts "flat session: [llength [get_cells $lane_names]] lane instances, not 8"
  exit 1
}

# parasitics
# A corner's own SPEF (final_SS.spef beside final.spef) is taken where one
# exists.
proc corner_spef {path corner} {
  set own [file rootname $path]_$corner.spef
  if {[file exists $own]} { return $own }
  return $path
}
set lane_spef [corner_spef [setting FLAT_LANE_SPEF build/bde_lane/final.spef] $corner]
set top_spef [corner_spef [setting FLAT_TOP_SPEF build/bde/final.spef] $corner]
foreach lane $lane_names {
  read_spef -path $lane $lane_spef
}
read_spef $top_spef

# constraints
# The port budgets count from the registers' mean clock arrival, which needs
# the parasitics first. The SDC's set_load then comes after the top's SPEF,
# so that SPEF is read again to time the output loads right.
if {[setting FLAT_CLOCKS propagated] eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc [setting FLAT_SDC_DIR constraints]/bde.$mode.sdc
if {[setting FLAT_CLOCKS propagated] eq "propagated"} {
  set_propagated_clock [all_clocks]
}
read_spef $top_spef

# annotation of each level
# Loaded drivers without parasitics are counted for each lane copy and for
# the top. A driver whose net has no load (an adder's unused carry, say) is
# counted apart, because no SPEF has a net for it.
set annotation_file $out_dir/annotation_${mode}_[string tolower $corner].txt
report_parasitic_annotation -report_unannotated > $annotation_file
set levels [concat $lane_names top]
foreach count {unannotated partial unloaded} {
  set $count [dict create]
  foreach level $levels { dict set $count $level 0 }
}
set section ""
set file [open $annotation_file]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated drivers} $name]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $name]} {
    set section partial
    continue
  }
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$section eq "" || ($pin eq "" && [get_ports -quiet $name] eq "")} {
    puts "flat session: unparsed line in $annotation_file: $line"
    exit 1
  }
  set level [lindex [split $name /] 0]
  if {$level ni $lane_names} { set level top }
  if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] < 2} {
    dict incr unloaded $level
  } else {
    dict incr $section $level
  }
}
close $file
if {$section ne "partial"} {
  puts "flat session: $annotation_file lacks the annotation counts"
  exit 1
}
set annotation_lines {}
foreach level $levels {
  lappend annotation_lines [format "annotation %-7s unannotated %d partial %d unloaded %d" $level \
    [dict get $unannotated $level] [dict get $partial $level] [dict get $unloaded $level]]
}
