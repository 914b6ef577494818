// Scan shift testbench of the lane netlist
`timescale 1ns / 1ps

module lane_scan_tb;

  logic clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // In mode shift the top feeds clk_core to both lane clocks.
  always #5 clk = ~clk;

  bde_lane dut (
    .clk_core(clk),
    .clk_div2(clk),
    .rst_core_n(1'b1),
    .rst_div2_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(8)) check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
