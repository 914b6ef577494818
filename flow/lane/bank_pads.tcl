# Bank input pads on the routed lane

set build $::env(LANE_BUILD)
read_db $build/eco.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set block [ord::get_db_block]

# Flat timing of the engine reads some bank inputs' hold windows narrower
# than the lane's own sign-off, because the top's tree adds derated delay
# on both sides. Those endpoints get one SLVT buffer each from the pad
# list. Every other cell stays where it is, and only the pads' nets are
# routed again, so that the endpoints without a pad keep their timing.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental

# Steps and pads
# A step swaps one SLVT buffer ahead of the endpoint for its LVT twin, about
# a sixth of a pad's delay, for windows too narrow for a pad.
proc slow_down {pin steps} {
    set block [ord::get_db_block]
    set done 0
    set load $pin
    while {$done < $steps} {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"] 0]
        if {$driver eq ""} break
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx\d+f?_ASAP7_75t_)SL$} $master -> stem]} break
        # The port buffer is held against repair; the swap keeps it a buffer.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster ${stem}L]
        $inst setDoNotTouch $held
        incr done
        set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    if {$done < $steps} {
        error "bank pads: [get_full_name $pin] has only $done SLVT buffers ahead of it, not $steps"
    }
}
set pad_file [open $::env(LANE_BANK_PADS)]
set steps 0
foreach line [split [read $pad_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name count slower
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [llength $line] != 3 || ![string is integer -strict $count] || $count < 0
        || ![string is integer -strict $slower] || $slower < 0 || $count + $slower == 0} {
        error "pad list: bad line '$line'"
    }
    slow_down $pin $slower
    incr steps $slower
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -buffer_name bank_pad -net_name bank_pad_net
    }
}
close $pad_file
puts "bank pads: $steps steps"
set pads [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] bank_pad*]
puts "bank pads: [llength $pads] buffers"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets of the pads
source [file dirname [info script]]/../reroute.tcl
puts "bank pads: [destroy_wires [lmap name $pads { $block findInst $name }]] nets routed again"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/pads_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set_thread_count $::env(THREADS)

# save
write_db $build/pads.odb
write_def $build/pads.def
