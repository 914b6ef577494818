# bde, mode shift (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode: the muxes put clk_core on the divided and fabric trees and the
# divider drives nothing.
set_case_analysis 1 [get_ports scan_mode]

# Test clock on the divided and fabric trees
# Each tree below its mux gets a clock of its own, as in mode func, so that
# the port budgets count from the mean of the clk_core tree that the lanes'
# bank registers are aligned with, not from all the registers, which the
# divided trees hold 70 ps later at SS.
foreach tree {div2 div4 fab} {
  create_generated_clock -name scan_$tree -source [get_ports clk_core] -divide_by 1 \
    [get_pins u_clocks.u_${tree}_mux.u_buffer/Y]
}
set_clock_uncertainty -setup 300 [get_clocks {scan_div2 scan_div4 scan_fab}]
set_clock_uncertainty -hold 8 [get_clocks {scan_div2 scan_div4 scan_fab}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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

# ports
# The tester drives and strobes every port at the scan clock. The outside
# gets 40% of the cycle on each side, which leaves a fifth for a path from
# an input straight to an output. clk_fab is left out because its mux is
# closed in this mode.
set scan [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {scan_en scan_in[*] sched_start host_* stg_* ahb_* bank_*}]
set outputs [all_outputs]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 $outputs
set_output_delay {*}$scan -min 0 $outputs

# resets
# The resets assert asynchronously and are released through synchronizers,
# so each only needs to reach its synchronizers within one scan clock cycle,
# with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_div_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_div_n rst_fab_n}]
