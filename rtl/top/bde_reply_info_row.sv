// Reply buffer row that holds the fixed fields of a table entry
//
// Within its macro row the fields sit from bit 0 up: TID (16), initiator
// (8), increment and verify bits, last byte (5), first byte (5), rows (6),
// first row address (33), space (2), reply and write bits, region (3).
module bde_reply_info_row (
  input  logic [4:0] tag,
  output logic [7:0] row
);

  // Rows 34 and 35 of each 36-row region are never reached by data, nor are
  // rows 252 and up, and two entries share a row, one in each macro.
  logic [3:0] pair;

  assign pair = tag[4:1];

  always_comb begin
    if (pair < 4'd14) begin
      row = 8'd36 * {5'b0, pair[3:1]} + 8'd34 + {7'b0, pair[0]};
    end else begin
      row = 8'd252 + {7'b0, pair[0]};
    end
  end

endmodule
