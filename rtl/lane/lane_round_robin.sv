// Rotating-priority grant: the lowest request at or above the start, else the lowest
module lane_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] above,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] lowest_masked;
  logic [WIDTH-1:0] lowest;

  assign masked = request & above;

  always_comb begin
    lowest_masked = '0;
    lowest = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (masked[i]) begin
        lowest_masked = '0;
        lowest_masked[i] = 1'b1;
      end
      if (request[i]) begin
        lowest = '0;
        lowest[i] = 1'b1;
      end
    end
  end

  assign grant = (|masked) ? lowest_masked : lowest;

endmodule
