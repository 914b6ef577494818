// Four-phase request and acknowledge crossing. The requester holds
// request_data while the request is up and the acknowledger holds
// response_data while the acknowledge is up, which makes both buses qualified
// by a synchronized control bit. Each reset input must combine the side's own
// reset with the other side's synchronized reset, to clear both sides together.
module bde_handshake #(
  parameter int REQUEST_WIDTH = 1,
  parameter int RESPONSE_WIDTH = 1
) (
  input  logic                      clk_request,
  input  logic                      reset_request,
  input  logic                      start,
  input  logic [REQUEST_WIDTH-1:0]  request_value,
  output logic                      idle,
  output logic                      done,
  output logic [RESPONSE_WIDTH-1:0] response_data,

  input  logic                      clk_acknowledge,
  input  logic                      reset_acknowledge,
  output logic                      take,
  output logic [REQUEST_WIDTH-1:0]  request_data,
  input  logic [RESPONSE_WIDTH-1:0] response_value
);

  logic request;
  logic acknowledge;
  logic request_synced;
  logic acknowledge_synced;

  // requester
  bde_sync u_acknowledge_sync (
    .clk      (clk_request),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign idle = !request && !acknowledge_synced;
  assign done = request && acknowledge_synced;

  always_ff @(posedge clk_request) begin
    if (reset_request) begin
      request <= 1'b0;
    end else if (start && idle) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
    if (start && idle) begin
      request_data <= request_value;
    end
  end

  // acknowledger
  bde_sync u_request_sync (
    .clk      (clk_acknowledge),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign take = request_synced && !acknowledge && !reset_acknowledge;

  always_ff @(posedge clk_acknowledge) begin
    if (reset_acknowledge) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
    if (take) begin
      response_data <= response_value;
    end
  end

endmodule
