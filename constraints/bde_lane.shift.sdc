# bde_lane, mode shift (ps, fF)

# scan_clk
# The test clock reaches both clock ports, because the top bypasses its
# divider in shift and drives every lane flop from the clk_core port.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports {clk_core clk_div2}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups
set data_inputs [get_ports {bank_cl_* bank_mem_rdata[*] spine_req_valid spine_req_write spine_req_pair spine_req_index[*] spine_req_mask[*] spine_req_be[*] spine_req_data[*] spine_req_tag[*] spine_req_gen spine_req_row[*] spine_rsp_ready spine_win_occ[*] rst_core_n rst_div2_n}]
set scan_inputs [get_ports {scan_en scan_in[*]}]

# drivers and loads
if {![info exists ::lane_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_div2}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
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

# all ports
# Every port gets 40% of the scan period outside. The top brings scan_en
# to the lanes through a buffer tree and the chains through one flop.
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_input_delay {*}$scan -max 4000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
