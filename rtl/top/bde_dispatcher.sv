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
  input  logic         dispatch_gen,

  input  logic         info_busy,
  output logic         range_read,
  output logic [7:0]   range_row,
  output logic         range_half,
  input  logic         range_granted,
  input  logic [255:0] range_data,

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
  logic        advance;
  logic [32:0] row_address_now;
  logic [5:0]  row_now;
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
  logic        range_here;

  assign next_pointer = pointer + 6'd1;
  assign dispatch_index = scan_pointer[4:0];
  assign present = scan_pointer != table_tail;

  assign finishing = offer_valid && offer_accept && offer_last;
  // An entry that has not sent a row yet waits out a core reset and goes on
  // afterwards, because the table only ends entries with words in the lanes.
  assign abandon = active && core_reset_div && space == SPACE_DESIGN && row_now != 6'd0;
  assign can_scan = !core_reset_div && (!active || finishing);
  assign load = can_scan && present && dispatch_released && range_here;
  assign skip = can_scan && present && !dispatch_released && dispatch_done && !active;
  assign issue = active && !first_half && !abandon;

  // The fields of the entry to load next (region, direction, space, first
  // row, rows, first and last byte) are read ahead from its row in the reply
  // buffer, while the entry before it is still being cut into rows.
  logic        range_valid;
  logic        range_waiting;
  logic        range_wanted;
  logic [4:0]  range_entry;
  logic [2:0]  range_region;
  logic        range_write;
  logic [1:0]  range_space;
  logic [32:0] range_row_address;
  logic [5:0]  range_rows;
  logic [4:0]  range_first_byte;
  logic [4:0]  range_last_byte;
  logic [54:0] range_word;
  logic [5:0]  scan_next;

  assign range_here = range_valid && range_entry == scan_pointer[4:0];
  assign range_wanted = present && !range_here && !info_busy && !range_read && !range_waiting;
  // region and write bits, then space down to the last byte, skipping the
  // reply bit (row layout in bde_reply_info_row)
  assign range_word = range_half ? {range_data[128+78 +: 4], range_data[128+26 +: 51]}
                                  : {range_data[78 +: 4], range_data[26 +: 51]};

  bde_reply_info_row u_range_row (
    .tag (range_entry),
    .row (range_row)
  );

  assign range_half = range_entry[0];

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      range_read <= 1'b0;
      range_waiting <= 1'b0;
      range_valid <= 1'b0;
    end else begin
      range_read <= range_wanted;
      range_waiting <= range_read;
      if (scan_next != scan_pointer || range_wanted) begin
        range_valid <= 1'b0;
      end else if (range_waiting && range_granted) begin
        range_valid <= 1'b1;
      end
    end
    if (range_wanted) begin
      range_entry <= scan_pointer[4:0];
    end
    if (range_waiting && range_granted) begin
      {range_region, range_write, range_space, range_row_address, range_rows, range_first_byte, range_last_byte} <= range_word;
    end
  end

  // A taken row moves the walk on in the cycle after the offer, which is a
  // second half with no offer, to keep the acceptance off the counters.
  assign row_now = advance ? row + 6'd1 : row;
  assign row_address_now = advance ? row_address + 33'd1 : row_address;

  // byte enables of the row
  logic [4:0]  low_byte;
  logic [4:0]  high_byte;
  logic [31:0] row_be;

  assign low_byte = row_now == 6'd0 ? first_byte : 5'd0;
  assign high_byte = row_now == last_row ? last_byte : 5'd31;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      row_be[b] = 5'(b) >= low_byte && 5'(b) <= high_byte;
    end
  end

  assign buffer_read = issue && write;
  assign buffer_address = base + {2'b0, row_now};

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
  assign scan_next = active_next ? pointer_next + 6'd1 : pointer_next;

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      active <= 1'b0;
      pointer <= '0;
      scan_pointer <= '0;
      offer_valid <= 1'b0;
      advance <= 1'b0;
    end else begin
      active <= active_next;
      pointer <= pointer_next;
      scan_pointer <= scan_next;
      offer_valid <= issue;
      advance <= offer_valid && offer_accept && !offer_last;
      if (load) begin
        row <= '0;
        row_address <= range_row_address;
      end else begin
        row <= row_now;
        row_address <= row_address_now;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (load) begin
      tag <= scan_pointer[4:0];
      gen <= dispatch_gen;
      space <= range_space;
      write <= range_write;
      base <= {range_region, 5'b0} + {3'b0, range_region, 2'b0};
      last_row <= range_rows - 6'd1;
      first_byte <= range_first_byte;
      last_byte <= range_last_byte;
    end
  end

  // offered row, read only while offer_valid
  always_ff @(posedge clk_div2) begin
    offer_space <= space;
    offer_write <= write;
    offer_tag <= tag;
    offer_gen <= gen;
    offer_row_address <= row_address_now;
    offer_pairs <= {|row_be[31:16], |row_be[15:0]};
    offer_be <= row_be;
    offer_reply_row <= base + {2'b0, row_now};
    offer_last <= row_now == last_row;
  end

  // Read rows carry the macro output, which the lanes ignore.
  assign offer_data = buffer_data;

endmodule
