// Packet parser. Each accepted beat is registered and decoded in the next
// clk_div4 cycle. The first beat gives the header checks and a new table
// entry, and the data of an executing write is shifted into address-aligned
// rows for the write buffer while its data CRC is accumulated. A write is
// finished at its last beat, or one cycle later when its final row is only
// complete after the packet, and that row is written while the next packet's
// first beat is decoded.
module bde_packet_parser
  import bde_pkg::*;
(
  input  logic         clk_div4,
  input  logic         div_reset,
  input  logic         joint_reset,

  input  logic [7:0]   cfg_target_addr,
  input  logic [7:0]   cfg_key,
  input  logic         cfg_ready,

  input  logic [255:0] host_in_data,
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic         host_in_last,
  input  logic [5:0]   host_in_bytes,

  input  logic [5:0]   table_head,
  input  logic [6:0]   write_region_freed,
  input  logic [6:0]   reply_region_freed,
  input  logic         info_busy,

  output logic         alloc_valid,
  output logic [4:0]   alloc_tag,
  output logic [15:0]  alloc_tid,
  output logic [7:0]   alloc_initiator,
  output logic [5:0]   alloc_instruction,
  output logic [3:0]   alloc_status,
  output logic         alloc_executing,
  output logic [1:0]   alloc_space,
  output logic [2:0]   alloc_region,
  output logic [7:0]   alloc_units,
  output logic [32:0]  alloc_row_address,
  output logic [5:0]   alloc_rows,
  output logic [4:0]   alloc_first_byte,
  output logic [4:0]   alloc_last_byte,

  output logic         end_valid,
  output logic [4:0]   end_tag,
  output logic [3:0]   end_status,
  output logic         end_release,

  output logic         row_valid,
  output logic [7:0]   row_address,
  output logic [255:0] row_data,

  output logic         evt_header_crc_error,
  output logic         evt_discard,
  output logic         evt_command
);

  function automatic logic [2:0] lowest_free(input logic [6:0] free);
    logic [2:0] index;
    index = '0;
    for (int i = 6; i >= 0; i--) begin
      if (free[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [7:0] region_base(input logic [2:0] region);
    return {region, 5'b0} + {3'b0, region, 2'b0};
  endfunction

  // input register
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [5:0]   beat_bytes;
  logic         beat_first;
  logic [5:0]   beat_index;
  logic         in_packet;
  logic [5:0]   port_index;
  logic         accept;

  // resources
  logic [5:0]   tail;
  logic [6:0]   write_region_taken;
  logic [6:0]   reply_region_taken;
  logic [6:0]   write_free;
  logic [6:0]   reply_free;
  logic [5:0]   entries_used;
  logic         pending_first;
  logic         entry_ok;
  logic         write_region_ok;
  logic         reply_region_ok;
  logic         offer_seen;
  logic         offer_checked;
  logic         offer_takes_write;
  logic         offer_takes_reply;
  logic         region_ok;
  logic         decode_hold;
  logic         decode_valid;

  // current packet
  logic         packet_write;
  logic         packet_verify;
  logic [4:0]   packet_tag;
  logic [2:0]   packet_region;
  logic [4:0]   packet_shift;
  logic         packet_row_offset;
  logic [5:0]   packet_rows;
  logic [5:0]   packet_crc_beat;
  logic [4:0]   packet_crc_position;
  logic [7:0]   crc_state;
  logic [255:0] previous_data;

  // flush of the final row
  logic         flush_pending;
  logic [5:0]   flush_row;
  logic [3:0]   flush_status;
  logic         flush_release;

  assign write_free = ~(write_region_taken ^ write_region_freed);
  assign reply_free = ~(reply_region_taken ^ reply_region_freed);
  assign entries_used = tail - table_head;
  assign pending_first = beat_valid && beat_first;
  assign entry_ok = ({1'b0, entries_used} + {6'b0, pending_first}) < 7'd32;
  assign write_region_ok = |write_free;
  assign reply_region_ok = |reply_free;

  // The reset, cfg_ready and the table's write to the reply buffer are
  // clk_div2 flops, so they are retimed into clk_div4 first to keep
  // host_in_ready off clk_div2 paths. A packet starts only once the fields
  // of the one before are in the reply buffer, because the alloc registers
  // hold them until then. The port also closes on the first edge of a joint
  // reset, where host_up falls and host_phase can show an edge that does
  // not come.
  logic port_open;
  logic info_free;

  always_ff @(posedge clk_div4) begin
    port_open <= !div_reset && !joint_reset && cfg_ready;
    info_free <= !info_busy;
  end

  assign host_in_ready = port_open && !decode_hold
                         && (in_packet || (entry_ok && region_ok && info_free && !pending_first && !alloc_valid));
  assign accept = host_in_valid && host_in_ready;

  // input register
  always_ff @(posedge clk_div4) begin
    if (div_reset) begin
      beat_valid <= 1'b0;
      offer_seen <= 1'b0;
      offer_checked <= 1'b0;
      in_packet <= 1'b0;
      port_index <= '0;
      beat_first <= 1'b0;
      beat_index <= '0;
    end else begin
      beat_valid <= accept || decode_hold;
      offer_seen <= host_in_valid && !in_packet && !accept && !decode_hold;
      offer_checked <= offer_seen && host_in_valid && !accept;
      if (accept) begin
        beat_first <= !in_packet;
        beat_index <= in_packet ? port_index : 6'd0;
        in_packet <= !host_in_last;
        if (host_in_last) begin
          port_index <= '0;
        end else if (!in_packet) begin
          port_index <= 6'd1;
        end else if (port_index != 6'd63) begin
          port_index <= port_index + 6'd1;
        end
      end
    end
  end

  // Loaded in every cycle except while the decoder holds its beat, so a
  // first beat that waits at the port is seen here and checked below.
  always_ff @(posedge clk_div4) begin
    if (!decode_hold) begin
      beat_data <= host_in_data;
      beat_last <= host_in_last;
      beat_bytes <= host_in_bytes;
    end
  end

  // header fields of the first beat
  logic [7:0]  header_target;
  logic [7:0]  header_protocol;
  logic [7:0]  header_instruction;
  logic [7:0]  header_key;
  logic [7:0]  header_initiator;
  logic [15:0] header_tid;
  logic [1:0]  header_space;
  logic [37:0] header_address;
  logic [23:0] header_length;
  logic [7:0]  header_check;
  logic        header_write;
  logic        header_verify;

  assign header_target = beat_data[7:0];
  assign header_protocol = beat_data[15:8];
  assign header_instruction = beat_data[23:16];
  assign header_key = beat_data[31:24];
  assign header_initiator = beat_data[39:32];
  assign header_tid = {beat_data[47:40], beat_data[55:48]};
  assign header_space = beat_data[63:62];
  assign header_address = {beat_data[61:56], beat_data[71:64], beat_data[79:72], beat_data[87:80], beat_data[95:88]};
  assign header_length = {beat_data[103:96], beat_data[111:104], beat_data[119:112]};
  assign header_write = header_instruction[5];
  assign header_verify = header_instruction[4];

  // The CRC over the header and its CRC byte is zero when the CRC is right.
  bde_crc8 #(.BYTES(16)) u_header_crc (
    .crc_in  (8'h00),
    .data    (beat_data[127:0]),
    .crc_out (header_check)
  );

  // KEY and TARGET_ADDR of the header checks
  // A first beat let in on the registered check below is decoded two cycles
  // after that check, and the divided domain can take a new KEY or
  // TARGET_ADDR in between (a register write, or the reset values in a
  // fabric reset). We decode such a beat with the values of its check, so
  // that it takes the region found free for it, or none. A beat taken while
  // both buffers have a free region uses the current values.
  logic [7:0]  check_key;
  logic [7:0]  check_target;
  logic        decode_checked;
  logic [7:0]  decode_key;
  logic [7:0]  decode_target;
  logic        use_checked;
  logic [7:0]  key_used;
  logic [7:0]  target_used;

  always_ff @(posedge clk_div4) begin
    check_key <= cfg_key;
    check_target <= cfg_target_addr;
    if (accept) begin
      decode_checked <= !(write_region_ok && reply_region_ok);
      decode_key <= check_key;
      decode_target <= check_target;
    end
  end

  assign use_checked = beat_valid && beat_first && decode_checked;
  assign key_used = use_checked ? decode_key : cfg_key;
  assign target_used = use_checked ? decode_target : cfg_target_addr;

  // header checks
  logic        header_short;
  logic        header_crc_bad;
  logic        header_discard;
  logic        length_bad;
  logic [10:0] length;
  logic [38:0] range_end;
  logic        range_bad;
  logic [3:0]  header_status;
  logic        header_executing;
  logic [2:0]  header_region;
  logic [10:0] span;
  logic [7:0]  words;
  logic [7:0]  chunks;
  logic [7:0]  header_units;
  logic [10:0] crc_end;

  assign header_short = beat_last && beat_bytes < 6'd16;
  assign header_crc_bad = header_check != 8'h00;
  assign header_discard = header_short || header_crc_bad
                          || header_target != target_used
                          || header_protocol != 8'h01
                          || header_instruction[7:6] != 2'b01
                          || header_instruction[1:0] != 2'b00;

  assign length_bad = header_length == 24'd0 || header_length > 24'd1024;
  assign length = header_length[10:0];
  assign range_end = {1'b0, header_address} + {28'b0, length} - 39'd1;

  always_comb begin
    case (header_space)
      SPACE_DESIGN: range_bad = (range_end >> 22) != 39'd0;
      SPACE_SLOT_MODEL: range_bad = (range_end >> 13) != 39'd0;
      SPACE_STAGING: range_bad = (range_end >> 38) != 39'd0;
      default: range_bad = 1'b1;
    endcase
  end

  always_comb begin
    if (header_key != key_used) begin
      header_status = STATUS_KEY[3:0];
    end else if (!header_instruction[2] || (!header_write && header_verify)) begin
      header_status = STATUS_UNSUPPORTED[3:0];
    end else if (header_write && header_verify && length_bad) begin
      header_status = STATUS_VERIFY_OVERRUN[3:0];
    end else if (length_bad || range_bad) begin
      header_status = STATUS_NOT_AUTHORISED[3:0];
    end else if (!header_write && !(beat_last && beat_bytes == 6'd16)) begin
      header_status = STATUS_TOO_MUCH[3:0];
    end else begin
      header_status = STATUS_OK[3:0];
    end
  end

  assign header_executing = header_status == STATUS_OK[3:0];
  assign header_region = header_write ? lowest_free(write_free) : lowest_free(reply_free);

  // An executing write takes a write region and an executing read a reply
  // region. While both buffers have one free, any first beat is taken.
  // Otherwise a waiting first beat is checked from its copy in beat_data, and
  // the registered result lets it in from the second cycle after it was first
  // offered. This keeps host_in_data and the header checks off host_in_ready,
  // and relies on the host holding a beat until it is taken.
  always_ff @(posedge clk_div4) begin
    offer_takes_write <= !header_discard && header_executing && header_write;
    offer_takes_reply <= !header_discard && header_executing && !header_write;
  end

  assign region_ok = (write_region_ok && reply_region_ok)
                     || (offer_checked && (write_region_ok || !offer_takes_write)
                                       && (reply_region_ok || !offer_takes_reply));

  // rows, units and the position of the data CRC
  assign span = {6'b0, header_address[4:0]} + length - 11'd1;
  assign words = 8'(({8'b0, header_address[2:0]} + length - 11'd1) >> 3) + 8'd1;
  assign chunks = 8'(({7'b0, header_address[3:0]} + length - 11'd1) >> 4) + 8'd1;
  assign crc_end = length + 11'd16;

  always_comb begin
    if (header_space == SPACE_STAGING) begin
      header_units = {2'b0, span[10:5]} + 8'd1;
    end else if (header_space == SPACE_DESIGN && header_write) begin
      header_units = words;
    end else begin
      header_units = chunks;
    end
  end

  // values of the packet in decode
  logic         use_header;
  logic         current_write;
  logic         current_verify;
  logic [4:0]   current_tag;
  logic [2:0]   current_region;
  logic [4:0]   current_shift;
  logic         current_row_offset;
  logic [5:0]   current_rows;
  logic [5:0]   current_crc_beat;
  logic [4:0]   current_crc_position;

  assign use_header = beat_valid && beat_first;
  assign current_write = use_header ? (!header_discard && header_executing && header_write) : packet_write;
  assign current_verify = use_header ? header_verify : packet_verify;
  assign current_tag = use_header ? tail[4:0] : packet_tag;
  assign current_region = use_header ? header_region : packet_region;
  assign current_shift = use_header ? (5'd16 - header_address[4:0]) : packet_shift;
  assign current_row_offset = use_header ? (header_address[4:0] > 5'd16) : packet_row_offset;
  assign current_rows = use_header ? (span[10:5] + 6'd1) : packet_rows;
  assign current_crc_beat = use_header ? crc_end[10:5] : packet_crc_beat;
  assign current_crc_position = use_header ? crc_end[4:0] : packet_crc_position;

  // Byte x of the address-aligned row is byte x + shift of the window.
  logic [511:0] window;
  logic [255:0] aligned;

  // A flush row keeps its own packet's shift while the next packet's first
  // beat is decoded. The upper half of its window is not part of the packet,
  // but those bytes lie past the last byte enable, so they are never used.
  assign window = {beat_data, previous_data};
  assign aligned = 256'(window >> {flush_pending ? packet_shift : current_shift, 3'b0});

  // row index of this beat
  logic [6:0] row_plus_one;
  logic       first_row;
  logic       row_here;

  // At the first beat the row is written before the header checks are in,
  // to keep them off the buffer enable. It lands in a free region, so a
  // packet that fails its checks leaves nothing that is read. A packet that
  // takes no region can come in with none free, and then nothing is written.
  assign row_plus_one = {1'b0, beat_index} + {6'b0, current_row_offset};
  assign first_row = header_write && header_address[4:0] > 5'd16 && write_region_ok;
  assign row_here = use_header ? first_row : (packet_write && row_plus_one <= {1'b0, packet_rows});

  // The final row of a write is written in the next cycle, when the next
  // packet's first beat can be in decode. A first beat that writes a row or
  // ends a write of its own is then held in the input register for one
  // cycle, and the port with it.
  assign decode_hold = flush_pending && use_header && (first_row || (header_write && beat_last));
  assign decode_valid = beat_valid && !decode_hold;

  // The buffer takes the row in the first half of this cycle.
  assign row_valid = (beat_valid && row_here) || flush_pending;
  assign row_address = flush_pending ? region_base(packet_region) + {2'b0, flush_row}
                     : region_base(current_region) + {2'b0, beat_index} + {7'b0, current_row_offset} - 8'd1;
  assign row_data = aligned;

  // data CRC
  logic [255:0] crc_mask;
  logic [7:0]   crc_next;
  logic         crc_beat_here;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      crc_mask[8*b +: 8] = '1;
      if (use_header && b < 16) begin
        crc_mask[8*b +: 8] = '0;
      end
      if (beat_index == current_crc_beat && 5'(b) > current_crc_position) begin
        crc_mask[8*b +: 8] = '0;
      end
    end
  end

  bde_crc8 #(.BYTES(32)) u_data_crc (
    .crc_in  (use_header ? 8'h00 : crc_state),
    .data    (beat_data & crc_mask),
    .crc_out (crc_next)
  );

  assign crc_beat_here = beat_index == current_crc_beat;

  // end of an executing write
  logic       end_exact;
  logic       end_early;
  logic [5:0] crc_bytes;
  logic [3:0] final_status;
  logic       final_release;
  logic       final_flush;

  assign crc_bytes = {1'b0, current_crc_position} + 6'd1;
  assign end_exact = crc_beat_here && beat_bytes == crc_bytes;
  assign end_early = beat_index < current_crc_beat || (crc_beat_here && beat_bytes < crc_bytes);

  always_comb begin
    if (end_early) begin
      final_status = STATUS_EARLY_EOP[3:0];
    end else if (!end_exact) begin
      final_status = STATUS_TOO_MUCH[3:0];
    end else if (crc_next != 8'h00) begin
      final_status = STATUS_DATA_CRC[3:0];
    end else begin
      final_status = STATUS_OK[3:0];
    end
  end

  assign final_release = current_verify ? (final_status == STATUS_OK[3:0]) : !end_early;
  assign final_flush = !end_early && {1'b0, beat_index} + {6'b0, current_row_offset} < {1'b0, current_rows};

  // decode
  logic new_entry;

  assign new_entry = decode_valid && beat_first && !header_discard;

  always_ff @(posedge clk_div4) begin
    if (div_reset) begin
      tail <= '0;
      write_region_taken <= '0;
      reply_region_taken <= '0;
      packet_write <= 1'b0;
      flush_pending <= 1'b0;
      alloc_valid <= 1'b0;
      end_valid <= 1'b0;
      evt_header_crc_error <= 1'b0;
      evt_discard <= 1'b0;
      evt_command <= 1'b0;
    end else begin
      alloc_valid <= new_entry;
      evt_command <= new_entry;
      evt_discard <= decode_valid && beat_first && header_discard;
      evt_header_crc_error <= decode_valid && beat_first && !header_short && header_crc_bad;
      end_valid <= 1'b0;

      // new entry
      if (new_entry) begin
        tail <= tail + 6'd1;
        if (header_executing) begin
          if (header_write) begin
            write_region_taken[header_region] <= !write_region_taken[header_region];
          end else begin
            reply_region_taken[header_region] <= !reply_region_taken[header_region];
          end
        end
      end

      // packet state for the following beats
      if (decode_valid && beat_first) begin
        packet_write <= current_write;
        packet_verify <= header_verify;
        packet_tag <= tail[4:0];
        packet_region <= header_region;
        packet_shift <= current_shift;
        packet_row_offset <= current_row_offset;
        packet_rows <= current_rows;
        packet_crc_beat <= current_crc_beat;
        packet_crc_position <= current_crc_position;
      end

      // data beat
      if (decode_valid && current_write) begin
        crc_state <= crc_next;
        if (beat_last) begin
          if (final_flush) begin
            flush_pending <= 1'b1;
            flush_row <= beat_index + {5'b0, current_row_offset};
            flush_status <= final_status;
            flush_release <= final_release;
          end else begin
            end_valid <= 1'b1;
            end_tag <= current_tag;
            end_status <= final_status;
            end_release <= final_release;
          end
        end
      end

      if (decode_valid && beat_last) begin
        packet_write <= 1'b0;
      end

      // final row after the packet
      if (flush_pending) begin
        flush_pending <= 1'b0;
        end_valid <= 1'b1;
        end_tag <= packet_tag;
        end_status <= flush_status;
        end_release <= flush_release;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (beat_valid) begin
      previous_data <= beat_data;
    end
  end

  // entry fields
  // The table takes them in the cycle after new_entry. Those that also go to
  // the reply buffer are held until the next entry, and the rest are loaded
  // every cycle.
  always_ff @(posedge clk_div4) begin
    if (new_entry) begin
      alloc_tag <= tail[4:0];
      alloc_tid <= header_tid;
      alloc_initiator <= header_initiator;
      alloc_instruction[5:2] <= header_instruction[5:2];
      alloc_space <= header_space;
      alloc_region <= header_region;
      alloc_row_address <= header_address[37:5];
      alloc_rows <= span[10:5] + 6'd1;
      alloc_first_byte <= header_address[4:0];
      alloc_last_byte <= span[4:0];
    end
    alloc_status <= header_status;
    alloc_executing <= header_executing;
    alloc_units <= header_units;
  end

  // a header with other reply address lengths is discarded
  assign alloc_instruction[1:0] = 2'b00;

endmodule
