# bde_lane, mode func (ps, fF)

# clk_core
create_clock -name clk_core -period 937.5 -waveform {0 468.75} [get_ports clk_core]
set_clock_uncertainty -setup 28.125 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_div2
# The top divides clk_core by two with rising edges aligned, so the gearbox
# crossings are ordinary synchronous paths at the clk_core period.
create_clock -name clk_div2 -period 1875 -waveform {0 937.5} [get_ports clk_div2]
set_clock_uncertainty -setup 56.25 [get_clocks clk_div2]
set_clock_uncertainty -hold 8 [get_clocks clk_div2]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# top clock arrival
# In the top, clk_div2 reaches the lane pin about 123 ps after clk_core at
# SS (68 ps at FF), down a tree of its own, so the 5% derates act on some
# 1,000 ps that the two clocks don't share (51 ps at SS, 28 ps at FF). The
# source latency gives the SS offset and the inter-clock uncertainties the
# rest, so that each crossing is timed as in the top. The hold uncertainty
# of clk_div2 to clk_core takes back the part of the offset that FF lacks.
# The views are written without them, since the top adds its own latency.
if {![info exists ::lane_views]} {
    set_clock_latency -source 123 [get_clocks clk_div2]
    set_clock_uncertainty -from [get_clocks clk_div2] -to [get_clocks clk_core] -setup 79.1
    set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_div2] -setup 79.1
    set_clock_uncertainty -from [get_clocks clk_div2] -to [get_clocks clk_core] -hold 91
    set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_div2] -hold 8
}

# Scan shift is timed in mode shift, so the enable is held off here.
set_case_analysis 0 [get_ports scan_en]

# port groups
set bank_inputs [get_ports {bank_cl_* bank_mem_rdata[*]}]
set bank_outputs [get_ports {bank_mem_addr[*] bank_mem_wdata[*] bank_mem_be[*] bank_mem_rd[*] bank_mem_wr[*] bank_up}]
set core_inputs [get_ports {rst_core_n scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]
set spine_inputs [get_ports {spine_req_valid spine_req_write spine_req_pair spine_req_index[*] spine_req_mask[*] spine_req_be[*] spine_req_data[*] spine_req_tag[*] spine_req_gen spine_req_row[*] spine_rsp_ready spine_win_occ[*] rst_div2_n}]
set spine_outputs [get_ports {spine_req_ready spine_rsp_valid spine_rsp_write spine_rsp_pair spine_rsp_mask[*] spine_rsp_tag[*] spine_rsp_gen spine_rsp_row[*] spine_rsp_data[*]}]

# drivers and loads
# The drivers are left out when the lane's views are written, because the
# timing model would otherwise fold the driver into every arc.
if {![info exists ::lane_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_div2}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $bank_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $spine_inputs
}
set_load 3.0 [all_outputs]

# electrical limits
# Data transitions stay within about a fifth of the clk_core period at SS,
# clock transitions within 80 ps, and no net drives more than 32 pins. The
# same figures hold in every mode, since they guard the cells, not a clock.
set_max_transition 200 [current_design]
set_max_transition -clock_path 80 [all_clocks]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl

# bank ports
# The bank ports keep hold margin for the top, 20 ps on inputs and 37 ps
# on outputs. In the top the reference register and the lane's port
# registers sit about 600 ps down separate trees, where the 5% derates
# take more hold slack at FF than inside the lane, and the bank ports lie on
# the lane pins with no room for a top buffer. More margin costs setup at
# SS, where the same derates take some 35 ps more. The split follows the
# top's windows, and the outputs lose more to the lane model's earliest
# clock-to-output arc.
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 610 $bank_inputs
set_input_delay {*}$core -min -20 $bank_inputs
set_output_delay {*}$core -max 610 $bank_outputs
set_output_delay {*}$core -min -37 $bank_outputs

# core reset and scan ports
# Each reset pin feeds one flop of its own clock inside the lane, so the
# resets take the same 60% as the spine.
set_input_delay {*}$core -max 562.5 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 562.5 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# spine, window and divided reset
# Both ends of the spine are registered in the top, so the outside gets 60%
# of the clk_div2 period (1125 ps) for one flop and the wire to its tap.
set div2 [at_mean_arrival clk_div2]
set_input_delay {*}$div2 -max 1125 $spine_inputs
set_input_delay {*}$div2 -min 0 $spine_inputs
set_output_delay {*}$div2 -max 1125 $spine_outputs
set_output_delay {*}$div2 -min 0 $spine_outputs
