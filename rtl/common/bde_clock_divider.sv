// Divide-by-two and divide-by-four clocks from clk_core, with their phase flags.
// Each divided clock is clk_core gated by an enable that changes on the falling
// edge, so its rising edges are clk_core rising edges and it is high for half a
// cycle. The counter and the flags restart once, in the first cycle of a joint
// reset, and run through every reset after that. A gate lets an edge through
// only a whole period after its last one, so right after a restart one edge of
// each clock can be held back while its flag runs ahead.
module bde_clock_divider (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_div_n,
  output logic clk_div2,
  output logic clk_div4,
  output logic div2_phase,
  output logic div4_phase,
  output logic joint_reset
);

  logic joint_reset_n;
  logic joint_seen;
  logic div2_state;
  logic div4_state;
  logic div2_next;
  logic div4_next;
  logic div2_enable;
  logic div4_enable;
  logic div4_enable_last;
  logic div4_enable_earlier;
  logic div2_gated;
  logic div4_gated;

  // joint reset
  assign joint_reset_n = rst_core_n | rst_div_n;

  bde_reset_sync u_joint_sync (
    .clk        (clk_core),
    .reset_in_n (joint_reset_n),
    .reset_out  (joint_reset)
  );

  always_ff @(posedge clk_core) begin
    joint_seen <= joint_reset;
  end

  // counter
  // The unknown joint_seen of power-on takes the clearing branch, so the
  // divided clocks are known after the first edge in four-state simulation.
  always_comb begin
    if (joint_seen || !joint_reset) begin
      div2_next = !div2_state;
      div4_next = div4_state ^ !div2_state;
    end else begin
      div2_next = 1'b0;
      div4_next = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    div2_state <= div2_next;
    div4_state <= div4_next;
  end

  // phase flags
  always_ff @(posedge clk_core) begin
    div2_phase <= !div2_next;
    div4_phase <= !div2_next && !div4_next;
  end

  // gate enables, changed only while clk_core is low
  // An enable stays low if an edge went through in the last cycle (clk_div2)
  // or the last three (clk_div4). This keeps the restart of the flags from
  // shortening a period.
  always_ff @(negedge clk_core) begin
    div2_enable <= div2_phase && !div2_enable;
    div4_enable <= div4_phase && !(div4_enable || div4_enable_last || div4_enable_earlier);
    div4_enable_last <= div4_enable;
    div4_enable_earlier <= div4_enable_last;
  end

  // A gate rather than a flop drives each divided clock, so that its edges
  // fall in the same simulation step as the clk_core edges and the crossings
  // behave in RTL simulation as they do in silicon.
  AND2x2_ASAP7_75t_R u_div2_gate (
    .A (clk_core),
    .B (div2_enable),
    .Y (div2_gated)
  );

  AND2x2_ASAP7_75t_R u_div4_gate (
    .A (clk_core),
    .B (div4_enable),
    .Y (div4_gated)
  );

  BUFx4f_ASAP7_75t_R u_div2_buffer (
    .A (div2_gated),
    .Y (clk_div2)
  );

  BUFx4f_ASAP7_75t_R u_div4_buffer (
    .A (div4_gated),
    .Y (clk_div4)
  );

endmodule
