// The slot predictor keeps a positional 16-step window of the design's bank
// occupancy and picks, for each bank, the oldest ready queue entry for the
// step two cycles ahead. In the cycle of step s, position k holds step
// s + 2 + k. Two steps arrive each clk_div2 cycle and land in the top two
// positions in the core cycle that ends with a clk_div2 edge, and otherwise
// the window only shifts.
module lane_predictor
  import bde_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                        clk_core,
  input  logic                        core_reset,
  input  logic                        phase_last,
  input  logic [WINDOW_BITS-1:0]      window_bits,
  output logic [LANE_BANKS-1:0]       bank_free,
  input  logic [LANE_BANKS*DEPTH-1:0] ready_bank,
  input  logic [DEPTH*DEPTH-1:0]      age,
  output logic [LANE_BANKS*DEPTH-1:0] pick
);

  localparam int STEPS = 16;

  logic [LANE_BANKS-1:0] window [STEPS];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      for (int k = 0; k < STEPS; k++) begin
        window[k] <= '0;
      end
    end else begin
      for (int k = 0; k < STEPS - 2; k++) begin
        window[k] <= window[k + 1];
      end
      if (phase_last) begin
        window[STEPS - 2] <= window_bits[0 +: LANE_BANKS];
        window[STEPS - 1] <= window_bits[LANE_BANKS +: LANE_BANKS];
      end else begin
        window[STEPS - 2] <= window[STEPS - 1];
        window[STEPS - 1] <= '0;
      end
    end
  end

  assign bank_free = ~window[0];

  // oldest ready entry of each bank
  always_comb begin
    for (int b = 0; b < LANE_BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        pick[b*DEPTH + i] = ready_bank[b*DEPTH + i] & ~|(ready_bank[b*DEPTH +: DEPTH] & age[i*DEPTH +: DEPTH]);
      end
    end
  end

endmodule
