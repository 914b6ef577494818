// Test clock mux built from kit cells, so that the constraints can name its pins
module bde_clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic test_mode,
  output logic clock_out
);

  logic functional_mode;
  logic clock_selected;

  INVx2_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clock_test),
    .A2 (test_mode),
    .B1 (clock_functional),
    .B2 (functional_mode),
    .Y  (clock_selected)
  );

  BUFx4f_ASAP7_75t_R u_buffer (
    .A (clock_selected),
    .Y (clock_out)
  );

endmodule
