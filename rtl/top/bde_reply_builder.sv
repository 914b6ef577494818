// Reply builder. We take the table's entries in order from its head, read
// the entry's fixed fields from its row in the reply buffer, and free it once
// it is done and the last beat of its reply, if any, has left on host_out.
// Read data sits in the buffer at its address alignment, so each beat is
// shifted into packet position from the row arriving from the buffer and the
// row before it. A row read that the buffer does not grant, or that arrives
// while the output is held, is simply read again.
module bde_reply_builder
  import bde_pkg::*;
(
  input  logic         clk_div4,
  input  logic         div_reset,
  input  logic [7:0]   cfg_target_addr,

  input  logic [5:0]   table_tail,
  output logic [5:0]   table_head,
  output logic [4:0]   builder_index,
  input  logic         builder_done,
  input  logic [3:0]   builder_status,

  output logic [6:0]   write_region_freed,
  output logic [6:0]   reply_region_freed,
  input  logic         info_busy,

  output logic         read_valid,
  output logic [7:0]   read_row,
  input  logic         read_granted,
  input  logic [255:0] read_data,

  output logic [255:0] host_out_data,
  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic         host_out_last,
  output logic [5:0]   host_out_bytes,

  output logic         evt_error_reply
);

  // reply of the head entry
  logic         active;
  logic         draining;
  logic         write;
  logic [7:0]   base;
  logic         has_data;
  logic [10:0]  length;
  logic [4:0]   shift;
  logic         row_offset;
  logic [5:0]   rows;
  logic [5:0]   last_beat;
  logic [5:0]   last_bytes;
  logic [95:0]  header;

  // The table runs on clk_div2, so the head entry is taken into registers
  // first, and everything about the reply is worked out from them. A done
  // entry does not change, so they hold still while its reply is sent.
  logic [5:0]   snapshot_taken;
  logic         snapshot_present;
  logic         snapshot_done;
  logic [3:0]   snapshot_status;
  logic         snapshot_executing;
  logic         snapshot_write;
  logic         snapshot_reply;
  logic [2:0]   snapshot_region;

  assign builder_index = table_head[4:0];

  always_ff @(posedge clk_div4) begin
    if (div_reset) begin
      snapshot_present <= 1'b0;
    end else begin
      snapshot_present <= table_head != table_tail;
    end
    snapshot_taken <= table_head;
    snapshot_done <= builder_done;
    snapshot_status <= builder_status;
  end

  // Fixed fields of the head entry, read from the reply buffer once while
  // no reply is being sent. They stay until the entry is freed.
  logic         data_read;
  logic         data_read_next;
  logic         info_read;
  logic [4:0]   info_entry;
  logic [4:0]   loaded_entry;
  logic         info_loaded;
  logic         info_here;
  logic         info_wanted;
  logic [7:0]   info_row;
  logic [15:0]  info_tid;
  logic [7:0]   info_initiator;
  logic         info_verify;
  logic         info_increment;
  logic [81:0]  info_word;
  logic [4:0]   snapshot_first_byte;
  logic [4:0]   snapshot_last_byte;
  logic [5:0]   snapshot_rows;

  assign info_here = info_loaded && loaded_entry == snapshot_taken[4:0];
  assign info_wanted = snapshot_present && !info_here && !info_busy && !active
                       && !(info_read && read_granted);
  assign info_word = info_entry[0] ? read_data[128 +: 82] : read_data[81:0];

  bde_reply_info_row u_info_row (
    .tag (info_entry),
    .row (info_row)
  );

  // Refused commands keep their header status, and no executing command
  // ever takes one of those codes. Status 6 refuses a read at its header but
  // only ends a write, which still holds its region.
  always_comb begin
    case (snapshot_status)
      STATUS_UNSUPPORTED[3:0], STATUS_KEY[3:0], STATUS_VERIFY_OVERRUN[3:0], STATUS_NOT_AUTHORISED[3:0]: snapshot_executing = 1'b0;
      STATUS_TOO_MUCH[3:0]: snapshot_executing = snapshot_write;
      default: snapshot_executing = 1'b1;
    endcase
  end

  // next entry
  logic         start;
  logic         reply;
  logic [10:0]  read_length;
  logic [10:0]  start_length;
  logic [10:0]  total;
  logic [10:0]  total_last;
  logic [7:0]   start_header [12];
  logic [7:0]   write_crc;
  logic [7:0]   read_crc;

  assign start = !active && snapshot_present && snapshot_taken == table_head && snapshot_done && info_here;
  assign reply = snapshot_reply;

  assign read_length = {snapshot_rows - 6'd1, 5'b0} + {6'b0, snapshot_last_byte} - {6'b0, snapshot_first_byte} + 11'd1;
  assign start_length = (snapshot_status == STATUS_OK[3:0] && snapshot_executing && !snapshot_write)
                        ? read_length : 11'd0;
  assign total = snapshot_write ? 11'd8
               : start_length == 11'd0 ? 11'd12
               : start_length + 11'd13;
  assign total_last = total - 11'd1;

  assign start_header[0] = info_initiator;
  assign start_header[1] = 8'h01;
  assign start_header[2] = {2'b00, snapshot_write, info_verify, snapshot_reply, info_increment, 2'b00};
  assign start_header[3] = {4'b0, snapshot_status};
  assign start_header[4] = cfg_target_addr;
  assign start_header[5] = info_tid[15:8];
  assign start_header[6] = info_tid[7:0];
  assign start_header[7] = snapshot_write ? write_crc : 8'h00;
  assign start_header[8] = 8'h00;
  assign start_header[9] = {5'b0, start_length[10:8]};
  assign start_header[10] = start_length[7:0];
  assign start_header[11] = snapshot_write ? 8'h00 : read_crc;

  bde_crc8 #(.BYTES(7)) u_write_header_crc (
    .crc_in  (8'h00),
    .data    ({start_header[6], start_header[5], start_header[4], start_header[3],
               start_header[2], start_header[1], start_header[0]}),
    .crc_out (write_crc)
  );

  // bytes 7 to 10 of a read reply, folded on from the CRC of bytes 0 to 6
  bde_crc8 #(.BYTES(4)) u_read_header_crc (
    .crc_in  (write_crc),
    .data    ({start_header[10], start_header[9], start_header[8], 8'h00}),
    .crc_out (read_crc)
  );

  // reply of the head entry
  assign write = snapshot_write;
  assign base = {snapshot_region, 5'b0} + {3'b0, snapshot_region, 2'b0};
  assign has_data = start_length != 11'd0;
  assign length = start_length;
  assign shift = snapshot_first_byte - 5'd12;
  assign row_offset = snapshot_first_byte >= 5'd12;
  assign rows = snapshot_rows;
  assign last_beat = total_last[10:5];
  assign last_bytes = {1'b0, total_last[4:0]} + 6'd1;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      header[8*i +: 8] = start_header[i];
    end
  end

  // row window
  // A beat is formed from the row that arrives in this cycle and the row
  // before it, which is kept. A row that arrives while the output is held is
  // simply read again.
  logic [255:0] previous_row;
  logic [5:0]   loaded;
  logic [5:0]   beat;
  logic         fetch_virtual;
  logic [5:0]   fetch_index;
  logic [6:0]   beat_row;
  logic         row_here;
  logic         row_needed;
  logic         window_ready;
  logic         produce;
  logic         shift_in;
  logic         finish;
  logic [5:0]   loaded_next;
  logic [5:0]   beat_next;

  logic         output_valid;
  logic         output_free;
  logic         sent;

  assign host_out_valid = output_valid;
  assign output_free = !output_valid || host_out_ready;
  assign sent = output_valid && host_out_ready;

  assign beat_row = {1'b0, beat} + {6'b0, row_offset};
  assign row_here = data_read ? read_granted : fetch_virtual;
  assign row_needed = {1'b0, loaded} == beat_row;
  assign window_ready = !has_data || (row_here && row_needed);
  assign produce = active && !draining && window_ready && output_free;
  assign finish = produce && beat == last_beat;
  assign shift_in = active && has_data && row_here && (!row_needed || produce);
  assign loaded_next = start ? 6'd0 : loaded + {5'b0, shift_in};
  assign beat_next = start ? 6'd0 : beat + {5'b0, produce};

  // Each row read is requested for the next cycle, for the row after the
  // one last kept, until the last beat's rows are in.
  logic       active_next;
  logic       fetch_next;

  assign active_next = start ? reply : (active && !(draining && sent));
  assign fetch_next = active_next && has_data
                      && {1'b0, loaded_next} < {1'b0, last_beat} + {6'b0, row_offset} + 7'd1;

  // An entry with no reply is freed as soon as it is done, and one with a
  // reply when its last beat is taken from the output register.
  logic       retire;
  logic       retire_failed;
  logic       retire_executing;
  logic       retire_write;
  logic [2:0] retire_region;

  assign retire = (start && !reply) || (draining && sent);
  assign retire_failed = snapshot_status != STATUS_OK[3:0];
  assign retire_executing = snapshot_executing;
  assign retire_write = snapshot_write;
  assign retire_region = snapshot_region;

  always_ff @(posedge clk_div4) begin
    if (div_reset) begin
      active <= 1'b0;
      draining <= 1'b0;
      table_head <= '0;
      write_region_freed <= '0;
      reply_region_freed <= '0;
      data_read <= 1'b0;
      info_read <= 1'b0;
      info_loaded <= 1'b0;
      fetch_virtual <= 1'b0;
      loaded <= '0;
      beat <= '0;
      evt_error_reply <= 1'b0;
    end else begin
      active <= active_next;
      draining <= (draining && !sent) || finish;
      loaded <= loaded_next;
      beat <= beat_next;
      data_read <= data_read_next;
      info_read <= info_wanted && !data_read_next;
      if (info_read && read_granted) begin
        info_loaded <= 1'b1;
      end else if (retire) begin
        info_loaded <= 1'b0;
      end
      fetch_virtual <= fetch_next && loaded_next >= rows;
      fetch_index <= loaded_next;
      evt_error_reply <= 1'b0;

      // free the entry
      if (retire) begin
        table_head <= table_head + 6'd1;
        evt_error_reply <= retire_failed;
        if (retire_executing && retire_write) begin
          write_region_freed[retire_region] <= !write_region_freed[retire_region];
        end
        if (retire_executing && !retire_write) begin
          reply_region_freed[retire_region] <= !reply_region_freed[retire_region];
        end
      end
    end
  end

  assign data_read_next = fetch_next && loaded_next < rows;
  assign read_valid = data_read || info_read;
  assign read_row = info_read ? info_row : base + {2'b0, fetch_index};

  always_ff @(posedge clk_div4) begin
    info_entry <= snapshot_taken[4:0];
    if (info_read && read_granted) begin
      loaded_entry <= info_entry;
      {snapshot_region, snapshot_write, snapshot_reply} <= info_word[81:77];
      {snapshot_rows, snapshot_first_byte, snapshot_last_byte, info_verify, info_increment, info_initiator, info_tid} <= info_word[41:0];
    end
  end

  always_ff @(posedge clk_div4) begin
    if (shift_in) begin
      previous_row <= read_data;
    end
  end

  // beat in packet position
  logic [511:0] window;
  logic [255:0] aligned;
  logic [255:0] beat_data;
  logic [10:0]  beat_start;
  logic [10:0]  data_end;
  logic [10:0]  crc_position;

  assign window = {read_data, previous_row};
  assign aligned = 256'(window >> {shift, 3'b0});
  assign beat_start = {beat, 5'b0};
  assign data_end = length + 11'd11;
  assign crc_position = length + 11'd12;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      beat_data[8*b +: 8] = 8'h00;
      if (beat == 6'd0 && b < 12) begin
        if (!write || b < 8) begin
          beat_data[8*b +: 8] = header[8*b +: 8];
        end
      end else if (has_data && beat_start + 11'(b) <= data_end) begin
        beat_data[8*b +: 8] = aligned[8*b +: 8];
      end
    end
  end

  // data CRC of the beat
  logic         beat_has_data;
  logic [4:0]   beat_data_high;
  logic         beat_crc_here;
  logic [255:0] crc_mask;
  logic [7:0]   crc_state;
  logic [7:0]   crc_base;
  logic [7:0]   crc_next;
  logic [7:0]   crc_rewound;
  logic [7:0]   crc_value;
  logic [255:0] output_data;

  assign beat_has_data = has_data && data_end >= beat_start;
  assign beat_data_high = data_end[10:5] == beat ? data_end[4:0] : 5'd31;
  assign beat_crc_here = has_data && crc_position[10:5] == beat;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      crc_mask[8*b +: 8] = (beat == 6'd0 && b < 12) ? 8'h00 : 8'hFF;
    end
  end

  assign crc_base = beat == 6'd0 ? 8'h00 : crc_state;

  bde_crc8 #(.BYTES(32)) u_data_crc (
    .crc_in  (crc_base),
    .data    (beat_data & crc_mask),
    .crc_out (crc_next)
  );

  // The zero bytes after the data were folded in too, so we step back over them.
  bde_crc8_rewind u_rewind (
    .crc_in     (crc_next),
    .zero_bytes (5'd31 - beat_data_high),
    .crc_out    (crc_rewound)
  );

  assign crc_value = beat_has_data ? crc_rewound : crc_base;

  // A byte loop rather than a variable part-select, because the flattened
  // form of the part-select is a negative-offset select that Verilator reads
  // wrongly.
  always_comb begin
    output_data = beat_data;
    for (int b = 0; b < 32; b++) begin
      if (beat_crc_here && crc_position[4:0] == 5'(b)) begin
        output_data[8*b +: 8] = crc_value;
      end
    end
  end

  // output register
  always_ff @(posedge clk_div4) begin
    if (div_reset) begin
      output_valid <= 1'b0;
      host_out_last <= 1'b0;
    end else if (produce) begin
      output_valid <= 1'b1;
      host_out_last <= beat == last_beat;
    end else if (host_out_ready) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (produce) begin
      host_out_data <= output_data;
      host_out_bytes <= beat == last_beat ? last_bytes : 6'd32;
      if (beat_has_data) begin
        crc_state <= crc_next;
      end
    end
  end

endmodule
