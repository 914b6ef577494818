// Reset synchronizer, asserted at once and released on the second edge
module bde_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first <= 1'b1;
      stage_second <= 1'b1;
    end else begin
      stage_first <= 1'b0;
      stage_second <= stage_first;
    end
  end

  assign reset_out = stage_second;

endmodule
