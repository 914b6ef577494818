# Via resistance for extraction
# The kit gives each cut layer's resistance only to the timer's estimates
# (set_layer_rc -via in the platform's setRC.tcl); the technology LEF has
# none. Each cut layer named there gets its resistance in the database
# (ohms a cut) before extraction, as sign-off's extraction does.

proc set_kit_via_resistance {platform} {
  set file [open $platform/setRC.tcl]
  set text [read $file]
  close $file
  set tech [ord::get_db_tech]
  set count 0
  foreach {- name kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} { error "no cut layer $name in the technology" }
    if {![string is double -strict $kohms] || $kohms <= 0} { error "via resistance '$kohms' of $name unread" }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr count
  }
  if {!$count} { error "no via resistance in $platform/setRC.tcl" }
  puts "via resistance set on $count cut layers"
}
