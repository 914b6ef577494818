// Verified-write buffer, 256 rows of 32 bytes in two macros
module bde_write_buffer (
  input  logic         clk_div2,
  input  logic         first_half,

  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data
);

  // The parser's rows are clk_div4 registers, so each is written once, in
  // the first half of its clk_div4 cycle. Reads own the second half.
  logic       enable;
  logic       write;
  logic [7:0] address;

  assign write = first_half;
  assign enable = first_half ? write_valid : read_enable;
  assign address = first_half ? write_address : read_address;

  bde_sram_256x128 u_sram_low (
    .clk        (clk_div2),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:0]),
    .read_data  (read_data[127:0])
  );

  bde_sram_256x128 u_sram_high (
    .clk        (clk_div2),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[255:128]),
    .read_data  (read_data[255:128])
  );

endmodule
