# bde, mode func (ps, fF)

# clk_core
create_clock -name clk_core -period 937.5 -waveform {0 468.75} [get_ports clk_core]
set_clock_uncertainty -setup 28.125 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_div2 and clk_div4
# Each is clk_core through an AND gate whose enable changes while clk_core
# is low, so it is high for the first half of one clk_core cycle in two or
# four, with rising edges on clk_core rising edges. The crossings between
# the three clocks are therefore ordinary synchronous paths.
# A combinational clock on each gate output keeps the timer from taking the
# enable flop into the divided clocks' latency. The divided clocks sit on the
# buffers behind the gates, ahead of the test muxes.
create_generated_clock -name clk_div2_gate -combinational -source [get_ports clk_core] \
  [get_pins u_clocks.u_divider.u_div2_gate/Y]
create_generated_clock -name clk_div4_gate -combinational -source [get_ports clk_core] \
  [get_pins u_clocks.u_divider.u_div4_gate/Y]
create_generated_clock -name clk_div2 -source [get_pins u_clocks.u_divider.u_div2_gate/Y] \
  -master_clock clk_div2_gate -edges {1 2 5} [get_pins u_clocks.u_divider.u_div2_buffer/Y]
create_generated_clock -name clk_div4 -source [get_pins u_clocks.u_divider.u_div4_gate/Y] \
  -master_clock clk_div4_gate -edges {1 2 9} [get_pins u_clocks.u_divider.u_div4_buffer/Y]
# The gate clocks clock no register, but they carry clk_core's uncertainty.
set_clock_uncertainty -setup 28.125 [get_clocks {clk_div2_gate clk_div4_gate}]
set_clock_uncertainty -hold 8 [get_clocks {clk_div2_gate clk_div4_gate}]
set_clock_uncertainty -setup 56.25 [get_clocks clk_div2]
set_clock_uncertainty -hold 8 [get_clocks clk_div2]
set_clock_uncertainty -setup 112.5 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks clk_div4]

# clk_fab
create_clock -name clk_fab -period 2500 -waveform {0 1250} [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Functional mode: the test muxes pass the divider and clk_fab to their trees.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is timed in mode shift, so the enable is held off here.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port groups
set bank_inputs [get_ports {bank_cl_* bank_mem_rdata[*]}]
set bank_outputs [get_ports {bank_mem_addr[*] bank_mem_wdata[*] bank_mem_be[*] bank_mem_rd[*] bank_mem_wr[*] bank_up[*]}]
set host_inputs [get_ports {host_in_data[*] host_in_valid host_in_last host_in_bytes[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_data[*] host_out_valid host_out_last host_out_bytes[*]}]
set stg_inputs [get_ports {stg_req_ready stg_rsp_data[*] stg_rsp_valid}]
set stg_outputs [get_ports {stg_req_data[*] stg_req_be[*] stg_req_addr[*] stg_req_write stg_req_valid stg_rsp_ready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set flag_outputs [get_ports {host_phase stg_phase host_up stg_up}]
set resets [get_ports {rst_core_n rst_div_n rst_fab_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fab}]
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
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 610 $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs
set_output_delay {*}$core -max 610 $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

# schedule start and flags
# The chip's schedule sequencer and its host and staging ports register these
# right at our edges, and our side is one flop at the pin, so the outside
# gets 60% of the clk_core cycle (562.5 ps).
set_input_delay {*}$core -max 562.5 [get_ports sched_start]
set_input_delay {*}$core -min 0 [get_ports sched_start]
set_output_delay {*}$core -max 562.5 $flag_outputs
set_output_delay {*}$core -min 0 $flag_outputs

# host port
set div4 [at_mean_arrival clk_div4]
set_input_delay {*}$div4 -max 1690 $host_inputs
set_input_delay {*}$div4 -min 0 $host_inputs
set_output_delay {*}$div4 -max 1690 $host_outputs
set_output_delay {*}$div4 -min 0 $host_outputs

# staging port
set div2 [at_mean_arrival clk_div2]
set_input_delay {*}$div2 -max 940 $stg_inputs
set_input_delay {*}$div2 -min 0 $stg_inputs
set_output_delay {*}$div2 -max 940 $stg_outputs
set_output_delay {*}$div2 -min 0 $stg_outputs

# AHB port
set fab [at_mean_arrival clk_fab]
set_input_delay {*}$fab -max 1000 $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set_output_delay {*}$fab -max 1000 $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# scan ports
# The chains only shift with scan_en high, which mode shift times. Here the
# scan inputs reach only SI pins and the lanes' scan inputs, in all four
# clock trees, so they are bounded by one scan clock period with no hold
# check. Nothing samples the scan outputs in this mode, so their paths are
# cut, and they keep the flags' budget so that they are constrained.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 562.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# resets
# The resets assert asynchronously and are released through synchronizers,
# so each only needs to reach its synchronizers within one cycle of its
# domain, with no hold check.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1875 -ignore_clock_latency -from [get_ports rst_div_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from $resets

# clk_fab crossings
# Register traffic crosses to and from clk_fab by handshakes whose data stay
# still until two edges of the receiving clock have seen the request, so a
# path needs one period of the receiving clock and has no hold check. The
# core domain only sends its reset state to clk_fab, through a synchronizer.
set_max_delay 1875 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_div2]
set_max_delay 3750 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_div4]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks {clk_core clk_div2 clk_div4}] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks {clk_div2 clk_div4}]
set_false_path -hold -from [get_clocks {clk_core clk_div2 clk_div4}] -to [get_clocks clk_fab]
