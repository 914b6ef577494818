# Data transition limit
# A design repair over the whole top in an ECO round took clk_div2 setup
# 85 ps below zero, so here only the driver of each data net whose loads see
# more than 195 ps at SS (the limit is 200) moves up to the next drive
# strength of its own cell, as the eco round's corners load them.
proc stronger_master {master} {
  if {![regexp {^(.+)x(p?)(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> family fraction size suffix library]} {
    return NULL
  }
  set sizes [expr {$fraction eq "p" ? {1 2 3 4 5 6 8 10 12 16} : [lmap one {1 2 3 4 5 6 8 10 12 16} { if {$one > $size} { set one } else continue }]}]
  foreach next $sizes {
    foreach ending [list $suffix f ""] {
      set candidate [[ord::get_db] findMaster ${family}x${next}${ending}_$library]
      if {$candidate ne "NULL"} { return $candidate }
    }
  }
  return NULL
}

set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    set worst 0.0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {[get_property $pin is_clock]} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= 195} continue
    set master [stronger_master [$inst getMaster]]
    if {$master eq "NULL"} {
      puts [format "slew: %s drives %s at %.1f ps and has no stronger size" [$inst getName] [$net getName] $worst]
      continue
    }
    puts [format "slew: %s %s to %s, %.1f ps at its loads" [$inst getName] [[$inst getMaster] getName] [$master getName] $worst]
    $inst swapMaster $master
    incr resized
  }
}
puts "slew: $resized drivers resized"
