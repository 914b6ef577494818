# Lane floorplan and scan targets

set build $::env(LANE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $build/global_place.def
set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc fault {text} {
    puts "floorplan FAIL: $text"
    incr ::faults
}

proc microns {value} {
    expr {$value / $::units}
}

# utilization at the start
# The floorplan's layout has no placement yet, so its cells are counted from
# the component list of its DEF.
set cell_area 0.0
set text [read [open $build/floorplan.def]]
regexp {COMPONENTS \d+ ;(.*)END COMPONENTS} $text -> components
foreach {- name master} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)} $components] {
    if {[string match TAPCELL* $master]} continue
    set cell [$db findMaster $master]
    set cell_area [expr {$cell_area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
if {abs($utilization - $::env(LANE_UTILIZATION)) > 0.02} {
    fault [format "utilization %.3f at the floorplan, target %s" $utilization $::env(LANE_UTILIZATION)]
}

# outline, 3:2 with the long edge on the bank side
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $::env(LANE_ASPECT)) > 0.05 * $::env(LANE_ASPECT)} {
    fault [format "die aspect %.3f, target %s" $aspect $::env(LANE_ASPECT)]
}

# keep-outs
set margin $::env(LANE_MARGIN)
foreach gap [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
        [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {
    if {abs([microns $gap] - $margin) > 0.01} {
        fault [format "core margin %.3f um, target %s um" [microns $gap] $margin]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "[$inst getName] lies outside the core"
    }
    if {[[$inst getMaster] isBlock]} {
        fault "[$inst getName] is a macro, and the lane has none"
    }
}

# pin sides and bank order
set bank_right {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[string match bank_* $name]} {
                if {[$box yMax] != [$die yMax] || $layer ni {M3 M5}} {
                    fault "$name is on $layer off the north edge"
                }
                set bank 1.5
                if {[regexp {^(bank_\w+)\[(\d+)\]$} $name -> port bit]} {
                    set widths {bank_cl_addr 14 bank_mem_addr 14 bank_cl_wdata 64 bank_mem_wdata 64 bank_mem_rdata 64 bank_cl_be 8 bank_mem_be 8}
                    set width [expr {[dict exists $widths $port] ? [dict get $widths $port] : 1}]
                    set bank [expr {$bit / $width}]
                }
                dict lappend bank_right $bank [$box xMin] [$box xMax]
            } elseif {[$box yMin] != [$die yMin]} {
                fault "$name is off the south edge"
            }
        }
    }
}
foreach lower {0 1 1.5 2} upper {1 1.5 2 3} {
    if {[tcl::mathfunc::max {*}[dict get $bank_right $lower]] >= [tcl::mathfunc::min {*}[dict get $bank_right $upper]]} {
        fault "bank pins $lower and $upper overlap along the north edge"
    }
}

# routing layers
foreach script [glob [file dirname [info script]]/../flow/lane/*.tcl] {
    foreach {- range} [regexp -all -inline {set_routing_layers -signal (\S+)} [read [open $script]]] {
        # any range inside M1 to M6 keeps the lane's layers
        if {![regexp {^M([1-6])-M([1-6])$} $range - low high] || $low > $high} {
            fault "[file tail $script] routes signals on $range"
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} {
                fault "[$net getName] has metal above M6"
            }
        }
    }
}

# scan chains
proc clock_port {net} {
    while {[set bterms [$net getBTerms]] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        # through buffers (A) and clock gates (CLK)
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return [[lindex $bterms 0] getName]
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
                if {$next ne ""} { fault "chain $chain forks at [$net getName]" }
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        incr length
        dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
        set net [[$next findITerm QN] getNet]
        if {$length > 100000} { fault "chain $chain loops"; break }
    }
    set tail [$net getITerms]
    set ends_at_port [expr {[llength [$net getBTerms]] || [llength [lmap iterm $tail {
        expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] &&
              [[[[$iterm getInst] findITerm Y] getNet] getBTerms] eq [$block findBTerm "scan_out\[$chain\]"] ? 1 : [continue]}
    }]]}]
    if {!$ends_at_port} { fault "chain $chain does not reach scan_out\[$chain\]" }
    if {$length > $::env(LANE_CHAIN_LENGTH)} { fault "chain $chain has $length flops" }
    if {[dict size $clocks] != 1} { fault "chain $chain crosses clocks [dict keys $clocks]" }
    puts "floorplan: chain $chain, $length flops, [dict keys $clocks]"
    incr chained $length
}
set flops [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
if {$chained != $flops} { fault "$chained of $flops scan flops are in chains" }

puts [format "floorplan: utilization %.3f, die %.2f x %.2f um, %d scan flops" \
    $utilization [microns [$die dx]] [microns [$die dy]] $flops]
if {$faults} {
    error "floorplan: $faults faults"
}
puts "floorplan: PASS"
