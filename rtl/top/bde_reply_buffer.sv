// Read-reply buffer. Each macro takes one write or read per clk_div2 cycle:
// staging rows first, because the staging port never holds a response back,
// then the table's entry fields, then the reply builder's read in the first
// half of a clk_div4 cycle, then the dispatcher's read of entry fields, then
// the slot model, then the lanes in turn. The fields of entry e sit in macro
// e%2 of a row that no region uses.
module bde_reply_buffer
  import bde_pkg::*;
(
  input  logic                 clk_div2,
  input  logic                 div_reset,
  input  logic                 first_half,

  input  logic                 staging_valid,
  input  logic [7:0]           staging_row,
  input  logic [255:0]         staging_data,

  input  logic                 slot_valid,
  input  logic                 slot_pair,
  input  logic [7:0]           slot_row,
  input  logic [127:0]         slot_data,
  output logic                 slot_grant,

  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_pair,
  input  logic [LANES*8-1:0]   lane_row,
  input  logic [LANES*128-1:0] lane_data,
  output logic [LANES-1:0]     lane_grant,

  input  logic                 info_valid,
  input  logic [4:0]           info_tag,
  input  logic [81:0]          info_data,
  output logic                 info_grant,

  input  logic                 range_read,
  input  logic [7:0]           range_row,
  input  logic                 range_half,
  output logic                 range_granted,

  input  logic                 read_valid,
  input  logic [7:0]           read_row,
  output logic                 read_granted,
  output logic [255:0]         read_data
);

  logic       read_now;
  logic       range_now;
  logic [7:0] info_row;

  assign read_now = first_half && read_valid && !staging_valid && !info_valid;
  assign range_now = range_read && !staging_valid && !info_valid && !read_now;
  assign info_grant = info_valid && !staging_valid;

  bde_reply_info_row u_info_row (
    .tag (info_tag),
    .row (info_row)
  );

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      read_granted <= 1'b0;
      range_granted <= 1'b0;
    end else begin
      read_granted <= read_now;
      range_granted <= range_now;
    end
  end

  // one port for each half of the row
  logic [1:0]            slot_take;
  logic [1:0]            info_take;
  logic [1:0]            range_take;
  logic [1:0][LANES-1:0] macro_grant;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [LANES-1:0] request;
    logic [2:0]       pointer;
    logic [2:0]       winner;
    logic             found;
    logic             lanes_allowed;
    logic             enable;
    logic             write;
    logic [7:0]       address;
    logic [127:0]     write_data;

    for (genvar k = 0; k < LANES; k++) begin : g_request
      assign request[k] = lane_valid[k] && lane_pair[k] == 1'(m);
    end

    bde_round_robin u_lane_pick (
      .request (request),
      .pointer (pointer),
      .found   (found),
      .winner  (winner)
    );

    assign info_take[m] = info_grant && info_tag[0] == 1'(m);
    assign range_take[m] = range_now && range_half == 1'(m);
    assign slot_take[m] = !staging_valid && !info_take[m] && !read_now && !range_take[m] && slot_valid && slot_pair == 1'(m);
    assign lanes_allowed = !staging_valid && !info_take[m] && !read_now && !range_take[m] && !slot_take[m];

    for (genvar k = 0; k < LANES; k++) begin : g_grant
      assign macro_grant[m][k] = lanes_allowed && found && winner == 3'(k);
    end

    always_ff @(posedge clk_div2) begin
      if (div_reset) begin
        pointer <= '0;
      end else if (lanes_allowed && found) begin
        pointer <= winner + 3'd1;
      end
    end

    always_comb begin
      enable = 1'b1;
      write = 1'b1;
      address = lane_row[8*winner +: 8];
      write_data = lane_data[128*winner +: 128];
      if (staging_valid) begin
        address = staging_row;
        write_data = staging_data[128*m +: 128];
      end else if (info_take[m]) begin
        address = info_row;
        write_data = {46'b0, info_data};
      end else if (read_now) begin
        write = 1'b0;
        address = read_row;
      end else if (range_take[m]) begin
        write = 1'b0;
        address = range_row;
      end else if (slot_take[m]) begin
        address = slot_row;
        write_data = slot_data;
      end else if (!found) begin
        enable = 1'b0;
      end
    end

    bde_sram_256x128 u_sram (
      .clk        (clk_div2),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[128*m +: 128])
    );
  end

  assign slot_grant = |slot_take;

  assign lane_grant = macro_grant[0] | macro_grant[1];

endmodule
