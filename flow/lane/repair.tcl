# Repair before the clock tree

estimate_parasitics -placement

# port buffers
# Each switching port must meet a buffer and nothing else. Inputs that reach
# logic directly get one here, ahead of the fanout trees, and every output
# gets its own, because an output net often feeds a scan input too.
set block [ord::get_db_block]
set index 0
foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name port_buffer_$index -net_name port_net_$index
        incr index
    }
}
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Setup repair takes out buffers that it finds in the way, these too.
set port_buffers [get_cells port_buffer_*]
foreach port [all_outputs] {
    set driver [[[$block findBTerm [get_name $port]] getNet] getFirstOutput]
    lappend port_buffers [get_cells [[$driver getInst] getName]]
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers]"

# Mode func holds scan_en at 0, and repair leaves a constant net alone. The
# enable is freed while repair_design runs so that it gets its buffer tree.
# The fanout limit builds that tree, and the resets' trees too.
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns 100
