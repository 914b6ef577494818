// RMAP CRC-8 over a fixed number of bytes as one XOR matrix
module bde_crc8 #(
  parameter int BYTES = 32
) (
  input  logic [7:0]         crc_in,
  input  logic [8*BYTES-1:0] data,
  output logic [7:0]         crc_out
);

  localparam int INPUTS = 8 * BYTES + 8;

  // One serial step per byte, least significant bit first
  function automatic logic [7:0] fold_byte(input logic [7:0] crc, input logic [7:0] value);
    logic [7:0] result;
    result = crc ^ value;
    for (int i = 0; i < 8; i++) begin
      result = result[0] ? ((result >> 1) ^ 8'hE0) : (result >> 1);
    end
    return result;
  endfunction

  // Column j of the matrix is the CRC of input bit j alone, because the CRC
  // is linear in the state and the data. Data byte b and state bit k both
  // end as bit k advanced by one byte step per byte from b on, so each
  // column comes from walking the bytes backwards, which keeps the
  // elaboration-time loop short.
  function automatic logic [INPUTS-1:0] matrix_row(input logic [2:0] output_bit);
    logic [INPUTS-1:0] row;
    logic [7:0]        column;
    for (int k = 0; k < 8; k++) begin
      column = 8'h01 << k;
      for (int b = BYTES - 1; b >= 0; b--) begin
        column = fold_byte(column, 8'h00);
        row[8 + 8*b + k] = column[output_bit];
      end
      row[k] = column[output_bit];
    end
    return row;
  endfunction

  localparam logic [INPUTS-1:0] ROW0 = matrix_row(3'd0);
  localparam logic [INPUTS-1:0] ROW1 = matrix_row(3'd1);
  localparam logic [INPUTS-1:0] ROW2 = matrix_row(3'd2);
  localparam logic [INPUTS-1:0] ROW3 = matrix_row(3'd3);
  localparam logic [INPUTS-1:0] ROW4 = matrix_row(3'd4);
  localparam logic [INPUTS-1:0] ROW5 = matrix_row(3'd5);
  localparam logic [INPUTS-1:0] ROW6 = matrix_row(3'd6);
  localparam logic [INPUTS-1:0] ROW7 = matrix_row(3'd7);

  logic [INPUTS-1:0] inputs;

  assign inputs = {data, crc_in};

  assign crc_out[0] = ^(inputs & ROW0);
  assign crc_out[1] = ^(inputs & ROW1);
  assign crc_out[2] = ^(inputs & ROW2);
  assign crc_out[3] = ^(inputs & ROW3);
  assign crc_out[4] = ^(inputs & ROW4);
  assign crc_out[5] = ^(inputs & ROW5);
  assign crc_out[6] = ^(inputs & ROW6);
  assign crc_out[7] = ^(inputs & ROW7);

endmodule
