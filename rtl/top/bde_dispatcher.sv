// Dispatcher. We walk the table in arrival order and cut each released
// entry into 32-byte rows. A row is issued in the second half of a clk_div4
// cycle, together with its write-buffer read, and offered with the read data
// in the next cycle. A row that is not taken is simply issued again, so the
// buffer is the only storage on this path and the order never changes.
module bde_dispatcher
  import bde_pkg::*;
(
  input  logic         clk_div2,
  input  logic         div_reset,
  input  logic         core_reset_div,
  input  logic         first_half,

  input  logic [5:0]   table_tail,
  output logic [4:0]   dispatch_index,
  input  logic         dispatch_released,
  input  logic         dispatch_done,
  input  logic         dispatch_write,
  input  logic         dispatch_gen,
  input  logic [1:0]   dispatch_space,
  input  logic [2:0]   dispatch_region,
  input  logic [32:0]  dispatch_row_address,
  input  logic [5:0]   dispatch_rows,
  input  logic [4:0]   dispatch_first_byte,
  input  logic [4:0]   dispatch_last_byte,

  output logic         start_valid,
  output logic [4:0]   start_tag,

  output logic         buffer_read,
  output logic [7:0]   buffer_address,
  input  logic [255:0] buffer_data,

  output logic         offer_valid,
  output logic [1:0]   offer_space,
  output logic         offer_write,
  output logic [4:0]   offer_tag,
  output logic         offer_gen,
  output logic [32:0]  offer_row_address,
  output logic [1:0]   offer_pairs,
  output logic [31:0]  offer_be,
  output logic [255:0] offer_data,
  output logic [7:0]   offer_reply_row,
  input  logic         offer_accept
);

  // current entry
  logic        active;
  logic [5:0]  pointer;
  logic [4:0]  tag;
  logic        gen;
  logic [1:0]  space;
  logic        write;
  logic [7:0]  base;
  logic [32:0] row_address;
  logic [5:0]  row;
  logic [5:0]  last_row;
  logic [4:0]  first_byte;
  logic [4:0]  last_byte;
  logic        offer_last;

  logic [5:0]  next_pointer;
  logic [5:0]  scan_pointer;
  logic        finishing;
  logic        abandon;
  logic        can_scan;
  logic        present;
  logic        load;
  logic        skip;
  logic        issue;

  assign next_pointer = pointer + 6'd1;
  assign dispatch_index = scan_pointer[4:0];
  assign present = scan_pointer != table_tail;

  assign finishing = offer_valid && offer_accept && offer_last;
  assign abandon = active && core_reset_div && space == SPACE_DESIGN;
  assign can_scan = !core_reset_div && (!active || finishing);
  assign load = can_scan && present && dispatch_released;
  assign skip = can_scan && present && !dispatch_released && dispatch_done && !active;
  assign issue = active && !first_half && !abandon;

  assign start_valid = load;
  assign start_tag = scan_pointer[4:0];

  // byte enables of the row
  logic [4:0]  low_byte;
  logic [4:0]  high_byte;
  logic [31:0] row_be;

  assign low_byte = row == 6'd0 ? first_byte : 5'd0;
  assign high_byte = row == last_row ? last_byte : 5'd31;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      row_be[b] = 5'(b) >= low_byte && 5'(b) <= high_byte;
    end
  end

  assign buffer_read = issue && write;
  assign buffer_address = base + {2'b0, row};

  // next state of the walk
  logic       active_next;
  logic [5:0] pointer_next;

  always_comb begin
    active_next = active;
    pointer_next = pointer;
    if (abandon) begin
      active_next = 1'b0;
      pointer_next = next_pointer;
    end else if (offer_valid && offer_accept) begin
      if (offer_last) begin
        active_next = load;
        pointer_next = next_pointer;
      end
    end else if (skip) begin
      pointer_next = next_pointer;
    end else if (load) begin
      active_next = 1'b1;
    end
  end

  // The entry to look at next is kept in a register, which keeps the
  // increment out of the path through the table.
  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      active <= 1'b0;
      pointer <= '0;
      scan_pointer <= '0;
      offer_valid <= 1'b0;
    end else begin
      active <= active_next;
      pointer <= pointer_next;
      scan_pointer <= active_next ? pointer_next + 6'd1 : pointer_next;
      offer_valid <= issue;
      if (offer_valid && offer_accept) begin
        row <= row + 6'd1;
        row_address <= row_address + 33'd1;
      end
      if (load) begin
        row <= '0;
        row_address <= dispatch_row_address;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (load) begin
      tag <= scan_pointer[4:0];
      gen <= dispatch_gen;
      space <= dispatch_space;
      write <= dispatch_write;
      base <= {dispatch_region, 5'b0} + {3'b0, dispatch_region, 2'b0};
      last_row <= dispatch_rows - 6'd1;
      first_byte <= dispatch_first_byte;
      last_byte <= dispatch_last_byte;
    end
  end

  // offered row

  always_ff @(posedge clk_div2) begin
    if (issue) begin
      offer_space <= space;
      offer_write <= write;
      offer_tag <= tag;
      offer_gen <= gen;
      offer_row_address <= row_address;
      offer_pairs <= {|row_be[31:16], |row_be[15:0]};
      offer_be <= row_be;
      offer_reply_row <= base + {2'b0, row};
      offer_last <= row == last_row;
    end
  end

  // Read rows carry the macro output, which the lanes ignore.
  assign offer_data = buffer_data;

endmodule
