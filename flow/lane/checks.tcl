# Lane checks after global placement

set build $::env(LANE_BUILD)
read_db $build/global_place.odb
source [file dirname [info script]]/setup.tcl

# Every warning between the two markers fails the run in make.
puts "checks: constraints begin"
read_sdc $::env(LANE_SDC)
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "checks: constraints end"

# supplies
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr unconnected
        }
    }
}

# macros
set die [$block getDieArea]
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "checks: macro [$inst getName] is not fixed inside the die"
        incr illegal
    }
}

if {$unconnected || $illegal} {
    error "checks: $unconnected supply pins unconnected, $illegal macros illegal"
}
puts "checks: supplies and macros clean"
