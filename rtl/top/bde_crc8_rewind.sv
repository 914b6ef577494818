// Undoes the CRC-8 steps of up to 31 trailing zero bytes
module bde_crc8_rewind (
  input  logic [7:0] crc_in,
  input  logic [4:0] zero_bytes,
  output logic [7:0] crc_out
);

  // Inverse of one bit step. Bit 7 of the result tells whether the
  // polynomial was folded in.
  function automatic logic [7:0] unstep(input logic [7:0] crc);
    if (crc[7]) begin
      return {crc[6:0] ^ 7'h60, 1'b1};
    end
    return {crc[6:0], 1'b0};
  endfunction

  // Matrix of 8 * count inverse steps, one 8-bit column per input bit
  function automatic logic [63:0] unstep_matrix(input int count);
    logic [63:0] columns;
    logic [7:0]  crc;
    for (int j = 0; j < 8; j++) begin
      crc = 8'h01 << j;
      for (int i = 0; i < 8 * count; i++) begin
        crc = unstep(crc);
      end
      columns[8*j +: 8] = crc;
    end
    return columns;
  endfunction

  function automatic logic [7:0] apply(input logic [63:0] columns, input logic [7:0] crc);
    logic [7:0] result;
    result = '0;
    for (int j = 0; j < 8; j++) begin
      if (crc[j]) begin
        result = result ^ columns[8*j +: 8];
      end
    end
    return result;
  endfunction

  localparam logic [63:0] BACK1 = unstep_matrix(1);
  localparam logic [63:0] BACK2 = unstep_matrix(2);
  localparam logic [63:0] BACK4 = unstep_matrix(4);
  localparam logic [63:0] BACK8 = unstep_matrix(8);
  localparam logic [63:0] BACK16 = unstep_matrix(16);

  logic [7:0] stage1;
  logic [7:0] stage2;
  logic [7:0] stage4;
  logic [7:0] stage8;

  assign stage1 = zero_bytes[0] ? apply(BACK1, crc_in) : crc_in;
  assign stage2 = zero_bytes[1] ? apply(BACK2, stage1) : stage1;
  assign stage4 = zero_bytes[2] ? apply(BACK4, stage2) : stage2;
  assign stage8 = zero_bytes[3] ? apply(BACK8, stage4) : stage4;
  assign crc_out = zero_bytes[4] ? apply(BACK16, stage8) : stage8;

endmodule
