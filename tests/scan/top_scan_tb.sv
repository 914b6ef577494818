// Scan shift testbench of the top netlist
`timescale 1ns / 1ps

module top_scan_tb;

  logic clk = 1'b0;
  logic [79:0] scan_in;
  logic [79:0] scan_out;

  always #5 clk = ~clk;

  bde dut (
    .clk_core(clk),
    .clk_fab(1'b0),
    .rst_core_n(1'b1),
    .rst_div_n(1'b1),
    .rst_fab_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(80)) check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
