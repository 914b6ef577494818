// Staging-memory port. Rows are sent with their byte enables, writes are
// complete once accepted, and each read response is written to the reply
// buffer row that its request recorded. The reply buffer gives staging
// writes priority, so a response never waits and stg_rsp_ready is high
// whenever the divided domain is out of reset.
module bde_staging_port
  import bde_pkg::*;
(
  input  logic         clk_div2,
  input  logic         div_reset,

  input  logic         offer_valid,
  input  logic [1:0]   offer_space,
  input  logic         offer_write,
  input  logic [4:0]   offer_tag,
  input  logic [32:0]  offer_row_address,
  input  logic [31:0]  offer_be,
  input  logic [255:0] offer_data,
  input  logic [7:0]   offer_reply_row,
  output logic         offer_taken,

  output logic [255:0] stg_req_data,
  output logic [31:0]  stg_req_be,
  output logic [32:0]  stg_req_addr,
  output logic         stg_req_write,
  output logic         stg_req_valid,
  input  logic         stg_req_ready,
  input  logic [255:0] stg_rsp_data,
  input  logic         stg_rsp_valid,
  output logic         stg_rsp_ready,

  output logic         reply_valid,
  output logic [7:0]   reply_row,
  output logic [255:0] reply_data,

  output logic [9:0]   unit_count,
  output logic [9:0]   unit_tag
);

  localparam int READS = 4;
  localparam int POINTER_BITS = $clog2(READS);

  // reads waiting for their response
  logic [4:0]  read_tag [READS];
  logic [7:0]  read_row [READS];
  logic [POINTER_BITS-1:0] read_head;
  logic [POINTER_BITS-1:0] read_tail;
  logic [POINTER_BITS:0]   read_count;
  logic        read_push;
  logic        read_pop;

  // request register
  logic        request_valid;
  logic [4:0]  request_tag;
  logic [7:0]  request_row;
  logic        request_done;

  assign offer_taken = offer_valid && offer_space == SPACE_STAGING && !request_valid
                       && (offer_write || read_count != (POINTER_BITS+1)'(READS));
  assign stg_req_valid = request_valid && !div_reset;
  assign request_done = stg_req_valid && stg_req_ready;
  assign read_push = request_done && !stg_req_write;

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      request_valid <= 1'b0;
      stg_req_write <= 1'b0;
    end else if (offer_taken) begin
      request_valid <= 1'b1;
      stg_req_write <= offer_write;
    end else if (request_done) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (offer_taken) begin
      stg_req_data <= offer_data;
      stg_req_be <= offer_be;
      stg_req_addr <= offer_row_address;
      request_tag <= offer_tag;
      request_row <= offer_reply_row;
    end
  end

  // response register
  logic         response_valid;
  logic [255:0] response_data;

  assign stg_rsp_ready = !div_reset;

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= stg_rsp_valid;
    end
  end

  // used only in the cycle after it is loaded
  always_ff @(posedge clk_div2) begin
    response_data <= stg_rsp_data;
  end

  assign read_pop = response_valid;
  assign reply_valid = response_valid;
  assign reply_row = read_row[read_head];
  assign reply_data = response_data;

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
    end else begin
      if (read_push) begin
        read_tail <= read_tail + 1'b1;
      end
      if (read_pop) begin
        read_head <= read_head + 1'b1;
      end
      read_count <= read_count + (POINTER_BITS+1)'(read_push) - (POINTER_BITS+1)'(read_pop);
    end
  end

  always_ff @(posedge clk_div2) begin
    if (read_push) begin
      read_tag[read_tail] <= request_tag;
      read_row[read_tail] <= request_row;
    end
  end

  // units of accepted write rows and returned read rows
  assign unit_count[4:0] = {4'b0, request_done && stg_req_write};
  assign unit_tag[4:0] = request_tag;
  assign unit_count[9:5] = {4'b0, read_pop};
  assign unit_tag[9:5] = read_tag[read_head];

endmodule
