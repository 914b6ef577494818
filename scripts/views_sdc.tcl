# Reference pins of a level's port budgets on its final layout, at one corner

source [file dirname [info script]]/flat_libraries.tcl
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
  read_liberty $::env(LANE_VIEWS)/bde_lane_[string tolower $corner].lib
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# The budgets count from the registers' mean clock arrival, which needs the
# parasitics and propagated clocks before the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach clock $::env(VIEWS_CLOCKS) {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    puts "views sdc: no reference pin for $clock at $corner ($reference)"
    exit 1
  }
  puts "reference $corner $clock [get_full_name [lindex $reference $at+1]]"
}
