// Clock divider and the test clock muxes of the divided and fabric trees
module bde_clocks (
  input  logic clk_core,
  input  logic clk_fab_port,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_div_n,
  output logic clk_div2,
  output logic clk_div4,
  output logic clk_fab,
  output logic host_phase,
  output logic stg_phase,
  output logic joint_reset
);

  logic clk_div2_functional;
  logic clk_div4_functional;

  bde_clock_divider u_divider (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_div_n  (rst_div_n),
    .clk_div2   (clk_div2_functional),
    .clk_div4   (clk_div4_functional),
    .div2_phase (stg_phase),
    .div4_phase (host_phase),
    .joint_reset (joint_reset)
  );

  // clk_core drives every tree in mode shift
  bde_clock_mux u_div2_mux (
    .clock_functional (clk_div2_functional),
    .clock_test       (clk_core),
    .test_mode        (scan_mode),
    .clock_out        (clk_div2)
  );

  bde_clock_mux u_div4_mux (
    .clock_functional (clk_div4_functional),
    .clock_test       (clk_core),
    .test_mode        (scan_mode),
    .clock_out        (clk_div4)
  );

  bde_clock_mux u_fab_mux (
    .clock_functional (clk_fab_port),
    .clock_test       (clk_core),
    .test_mode        (scan_mode),
    .clock_out        (clk_fab)
  );

endmodule
