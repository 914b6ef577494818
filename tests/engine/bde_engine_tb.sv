// Unit bench of bde_engine with simple lane and staging memory models
module bde_engine_tb;
  import bde_pkg::*;

  logic clk_core = 1'b0;
  logic clk_div2 = 1'b0;
  logic clk_div4 = 1'b0;
  logic core_reset = 1'b1;
  logic div_reset = 1'b1;
  logic core_reset_div = 1'b1;
  logic joint_reset = 1'b0;

  // Three clocks from one process, so that divided edges coincide with
  // core edges in the same time step.
  int tick = 0;

  always begin
    #1;
    tick++;
    clk_core = tick[0];
    if (tick[1:0] == 2'b01 || tick[1:0] == 2'b11) begin
      clk_div2 = tick[1];
    end
    if (tick[2:0] == 3'b011 || tick[2:0] == 3'b111) begin
      clk_div4 = tick[2];
    end
  end

  logic [7:0]             cfg_target_addr = 8'hFE;
  logic [7:0]             cfg_key = 8'h00;
  logic [11:0]            cfg_sched_length = 12'd0;
  logic                   cfg_ready = 1'b1;
  logic                   evt_header_crc_error;
  logic                   evt_discard;
  logic                   evt_command;
  logic                   evt_error_reply;
  logic [255:0]           host_in_data = '0;
  logic                   host_in_valid = 1'b0;
  logic                   host_in_ready;
  logic                   host_in_last = 1'b0;
  logic [5:0]             host_in_bytes = 6'd32;
  logic [255:0]           host_out_data;
  logic                   host_out_valid;
  logic                   host_out_ready = 1'b1;
  logic                   host_out_last;
  logic [5:0]             host_out_bytes;
  logic [255:0]           stg_req_data;
  logic [31:0]            stg_req_be;
  logic [32:0]            stg_req_addr;
  logic                   stg_req_write;
  logic                   stg_req_valid;
  logic                   stg_req_ready = 1'b1;
  logic [255:0]           stg_rsp_data = '0;
  logic                   stg_rsp_valid = 1'b0;
  logic                   stg_rsp_ready;
  logic                   sched_start = 1'b0;
  logic [LANES-1:0]       lane_req_valid;
  logic [LANES-1:0]       lane_req_ready = '0;
  logic [LANES-1:0]       lane_req_write;
  logic [LANES-1:0]       lane_req_pair;
  logic [LANES*14-1:0]    lane_req_index;
  logic [LANES*2-1:0]     lane_req_mask;
  logic [LANES*16-1:0]    lane_req_be;
  logic [LANES*128-1:0]   lane_req_data;
  logic [LANES*5-1:0]     lane_req_tag;
  logic [LANES-1:0]       lane_req_gen;
  logic [LANES*8-1:0]     lane_req_row;
  logic [LANES-1:0]       lane_rsp_valid = '0;
  logic [LANES-1:0]       lane_rsp_ready;
  logic [LANES-1:0]       lane_rsp_write = '0;
  logic [LANES-1:0]       lane_rsp_pair = '0;
  logic [LANES*2-1:0]     lane_rsp_mask = '0;
  logic [LANES*5-1:0]     lane_rsp_tag = '0;
  logic [LANES-1:0]       lane_rsp_gen = '0;
  logic [LANES*8-1:0]     lane_rsp_row = '0;
  logic [LANES*128-1:0]   lane_rsp_data = '0;
  logic [LANES*8-1:0]     lane_win_occ;

  bde_engine u_engine (.*);

  // reference memories
  bit [7:0] design_memory [bit [21:0]];
  bit [7:0] staging_memory [bit [37:0]];
  bit [7:0] slot_memory [bit [12:0]];

  function automatic bit [7:0] crc8(input bit [7:0] bytes [$]);
    bit [7:0] crc;
    crc = 8'h00;
    foreach (bytes[i]) begin
      crc = crc ^ bytes[i];
      for (int j = 0; j < 8; j++) begin
        crc = crc[0] ? ((crc >> 1) ^ 8'hE0) : (crc >> 1);
      end
    end
    return crc;
  endfunction

  // lane models: in order, random ready, a few cycles of latency
  typedef struct {
    bit         write;
    bit         pair;
    bit [1:0]   mask;
    bit [4:0]   tag;
    bit         gen;
    bit [7:0]   row;
    bit [127:0] data;
    int         due;
  } response_t;

  response_t lane_queue [LANES][$];
  int        cycle = 0;
  int        lane_ready_percent = 100;
  bit        quiet_lanes = 1'b0;

  always @(posedge clk_div2) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_div2) begin
    for (int k = 0; k < LANES; k++) begin
      if (lane_req_valid[k] && lane_req_ready[k]) begin
        automatic bit [13:0] index = lane_req_index[14*k +: 14];
        automatic bit        pair = lane_req_pair[k];
        automatic response_t response;
        response.pair = pair;
        response.tag = lane_req_tag[5*k +: 5];
        response.gen = lane_req_gen[k];
        response.row = lane_req_row[8*k +: 8];
        response.due = cycle + 3 + ($urandom % 4);
        if (lane_req_write[k]) begin
          for (int w = 0; w < 2; w++) begin
            if (lane_req_mask[2*k + w]) begin
              for (int b = 0; b < 8; b++) begin
                if (lane_req_be[16*k + 8*w + b]) begin
                  design_memory[{index, 3'(k), pair, 1'(w), 3'(b)}] = lane_req_data[128*k + 64*w + 8*b +: 8];
                end
              end
              response.write = 1'b1;
              response.mask = 2'b01 << w;
              response.data = '0;
              lane_queue[k].push_back(response);
            end
          end
        end else begin
          response.write = 1'b0;
          response.mask = lane_req_mask[2*k +: 2];
          for (int b = 0; b < 16; b++) begin
            response.data[8*b +: 8] = design_memory.exists({index, 3'(k), pair, 4'(b)}) ? design_memory[{index, 3'(k), pair, 4'(b)}] : 8'h00;
          end
          lane_queue[k].push_back(response);
        end
      end
      if (lane_rsp_valid[k] && lane_rsp_ready[k]) begin
        void'(lane_queue[k].pop_front());
      end
    end
  end

  // response ports, driven after the edge from the queue heads
  always @(negedge clk_div2) begin
    for (int k = 0; k < LANES; k++) begin
      lane_req_ready[k] <= !core_reset && ($urandom % 100) < lane_ready_percent;
      if (lane_queue[k].size() != 0 && lane_queue[k][0].due <= cycle && !quiet_lanes) begin
        lane_rsp_valid[k] <= 1'b1;
        lane_rsp_write[k] <= lane_queue[k][0].write;
        lane_rsp_pair[k] <= lane_queue[k][0].pair;
        lane_rsp_mask[2*k +: 2] <= lane_queue[k][0].mask;
        lane_rsp_tag[5*k +: 5] <= lane_queue[k][0].tag;
        lane_rsp_gen[k] <= lane_queue[k][0].gen;
        lane_rsp_row[8*k +: 8] <= lane_queue[k][0].row;
        lane_rsp_data[128*k +: 128] <= lane_queue[k][0].data;
      end else begin
        lane_rsp_valid[k] <= 1'b0;
      end
    end
  end

  // staging memory model
  bit [255:0] staging_queue [$];
  int         staging_due [$];

  always @(posedge clk_div2) begin
    if (stg_req_valid && stg_req_ready) begin
      if (stg_req_write) begin
        for (int b = 0; b < 32; b++) begin
          if (stg_req_be[b]) begin
            staging_memory[{stg_req_addr, 5'(b)}] = stg_req_data[8*b +: 8];
          end
        end
      end else begin
        automatic bit [255:0] row;
        for (int b = 0; b < 32; b++) begin
          row[8*b +: 8] = staging_memory.exists({stg_req_addr, 5'(b)}) ? staging_memory[{stg_req_addr, 5'(b)}] : 8'h00;
        end
        staging_queue.push_back(row);
        staging_due.push_back(cycle + 5);
      end
    end
    if (stg_rsp_valid && stg_rsp_ready) begin
      void'(staging_queue.pop_front());
      void'(staging_due.pop_front());
    end
  end

  always @(negedge clk_div2) begin
    stg_req_ready <= ($urandom % 4) != 0;
    if (staging_queue.size() != 0 && staging_due[0] <= cycle) begin
      stg_rsp_valid <= 1'b1;
      stg_rsp_data <= staging_queue[0];
    end else begin
      stg_rsp_valid <= 1'b0;
    end
  end

  // expected replies
  typedef struct {
    bit [7:0]  instruction;
    bit [7:0]  status;
    bit [15:0] tid;
    bit [7:0]  data [$];
  } reply_t;

  int     header_crc_events = 0;
  int     discard_events = 0;
  int     command_events = 0;
  int     error_events = 0;

  int     allocations = 0;

  always @(posedge clk_div4) begin
    if (div_reset) begin
      allocations = 0;
    end else begin
      allocations += int'(evt_command);
    end
  end

  always @(posedge clk_div4) begin
    if (!div_reset) begin
      header_crc_events += int'(evt_header_crc_error);
      discard_events += int'(evt_discard);
      command_events += int'(evt_command);
      error_events += int'(evt_error_reply);
    end
  end

  reply_t expected [$];
  bit     random_output = 1'b0;

  always @(negedge clk_div4) begin
    host_out_ready <= !random_output || ($urandom % 3) != 0;
  end

  int     errors = 0;
  int     replies = 0;
  int     checked = 0;
  int     reply_cycles [$];
  int     first_reply_cycle = -1;
  int     last_reply_cycle = 0;
  bit [7:0] collected [$];

  always @(posedge clk_div4) begin
    if (host_out_valid && host_out_ready) begin
      for (int b = 0; b < 32; b++) begin
        if (b < int'(host_out_bytes)) begin
          collected.push_back(host_out_data[8*b +: 8]);
        end
      end
      if (host_out_last) begin
        check_reply(collected);
        collected.delete();
      end
    end
  end

  task automatic check_reply(input bit [7:0] bytes [$]);
    reply_t     want;
    bit [7:0]   head [$];
    bit [7:0]   body [$];
    int         length;
    if (expected.size() == 0) begin
      $error("unexpected reply of %0d bytes", bytes.size());
      errors++;
      return;
    end
    want = expected.pop_front();
    replies++;
    checked++;
    if (first_reply_cycle < 0) begin
      first_reply_cycle = cycle;
    end
    last_reply_cycle = cycle;
    reply_cycles.push_back(cycle);
    if (bytes[0] != 8'h42 || bytes[1] != 8'h01 || bytes[2] != {2'b00, want.instruction[5:0]}
        || bytes[3] != want.status || bytes[4] != cfg_target_addr || {bytes[5], bytes[6]} != want.tid) begin
      $error("reply tid %h: header %p, want status %0d", want.tid, bytes[0:6], want.status);
      errors++;
      return;
    end
    if (want.instruction[5]) begin
      head = bytes[0:6];
      if (bytes.size() != 8 || bytes[7] != crc8(head)) begin
        $error("write reply tid %h: size %0d or header CRC wrong", want.tid, bytes.size());
        errors++;
      end
      return;
    end
    head = bytes[0:10];
    length = {bytes[8], bytes[9], bytes[10]};
    if (bytes[7] != 8'h00 || bytes[11] != crc8(head) || length != want.data.size()) begin
      $error("read reply tid %h: length %0d, want %0d, or header CRC wrong", want.tid, length, want.data.size());
      errors++;
      return;
    end
    if (length == 0) begin
      if (bytes.size() != 12) begin
        $error("read reply tid %h: %0d bytes with no data", want.tid, bytes.size());
        errors++;
      end
      return;
    end
    if (bytes.size() != 13 + length) begin
      $error("read reply tid %h: %0d bytes, want %0d", want.tid, bytes.size(), 13 + length);
      errors++;
      return;
    end
    body = bytes[12:11+length];
    if (body != want.data) begin
      $error("read reply tid %h: data differs", want.tid);
      errors++;
    end
    if (bytes[12+length] != crc8(body)) begin
      $error("read reply tid %h: data CRC %h, want %h", want.tid, bytes[12+length], crc8(body));
      errors++;
    end
  endtask

  // host packets
  bit [7:0]  no_data [$];
  bit [15:0] next_tid = 16'h0100;
  bit [7:0]  predicted [$];
  bit        use_predicted = 1'b0;

  task automatic send_bytes(input bit [7:0] bytes [$]);
    int position = 0;
    while (position < bytes.size()) begin
      automatic int count = bytes.size() - position;
      if (count > 32) begin
        count = 32;
      end
      @(negedge clk_div4);
      host_in_valid = 1'b1;
      host_in_last = position + count == bytes.size();
      host_in_bytes = 6'(count);
      for (int b = 0; b < 32; b++) begin
        host_in_data[8*b +: 8] = b < count ? bytes[position + b] : 8'hEE;
      end
      @(posedge clk_div4);
      if (host_in_ready) begin
        position += count;
      end
    end
  endtask

  // Builds a command; extra > 0 appends bytes after the data CRC and
  // extra < 0 cuts the packet short.
  task automatic command(input bit write, input bit verify, input bit [39:0] address,
                         input int length, input bit [7:0] data [$], input int extra = 0,
                         input bit bad_crc = 1'b0, input bit [7:0] key = 8'h00,
                         input bit [7:0] status = 8'd0, input bit bad_header = 1'b0,
                         input bit reply = 1'b1);
    bit [7:0] packet [$];
    bit [7:0] header [$];
    bit [7:0] instruction;
    reply_t   want;
    instruction = {2'b01, write, verify, reply, 1'b1, 2'b00};
    header = {8'hFE, 8'h01, instruction, key, 8'h42, next_tid[15:8], next_tid[7:0],
              address[39:32], address[31:24], address[23:16], address[15:8], address[7:0],
              8'(length >> 16), 8'(length >> 8), 8'(length)};
    packet = header;
    packet.push_back(bad_header ? ~crc8(header) : crc8(header));
    if (write) begin
      foreach (data[i]) begin
        packet.push_back(data[i]);
      end
      packet.push_back(bad_crc ? ~crc8(data) : crc8(data));
    end
    for (int i = 0; i < extra; i++) begin
      packet.push_back(8'(i));
    end
    for (int i = 0; i < -extra; i++) begin
      void'(packet.pop_back());
    end
    if (!bad_header && reply) begin
      want.instruction = instruction;
      want.status = status;
      want.tid = next_tid;
      if (!write && status == 0) begin
        for (int i = 0; i < length; i++) begin
          want.data.push_back(use_predicted ? predicted[i] : peek(address + 40'(i)));
        end
      end
      expected.push_back(want);
    end
    next_tid++;
    send_bytes(packet);
  endtask

  // A header with any byte changed; a discarded packet gets no reply.
  task automatic odd_header(input int position, input bit [7:0] value, input int bytes_kept,
                            input bit discarded, input bit [7:0] status = 8'd0);
    bit [7:0] packet [$];
    bit [7:0] header [$];
    reply_t   want;
    header = {8'hFE, 8'h01, 8'h4C, 8'h00, 8'h42, next_tid[15:8], next_tid[7:0],
              8'h00, 8'h00, 8'h00, 8'h30, 8'h00, 8'h00, 8'h00, 8'h08};
    header[position] = value;
    packet = header;
    packet.push_back(crc8(header));
    while (packet.size() > bytes_kept) begin
      void'(packet.pop_back());
    end
    if (!discarded) begin
      want.instruction = header[2];
      want.status = status;
      want.tid = next_tid;
      expected.push_back(want);
    end
    next_tid++;
    send_bytes(packet);
  endtask

  function automatic bit [7:0] peek(input bit [39:0] address);
    case (address[39:38])
      2'b00: return design_memory.exists(address[21:0]) ? design_memory[address[21:0]] : 8'h00;
      2'b10: return staging_memory.exists(address[37:0]) ? staging_memory[address[37:0]] : 8'h00;
      default: return slot_memory.exists(address[12:0]) ? slot_memory[address[12:0]] : 8'h00;
    endcase
  endfunction

  // What a successful write leaves behind, for the expected read data.
  task automatic expect_write(input bit [39:0] address, input bit [7:0] data [$]);
    foreach (data[i]) begin
      if (address[39:38] == 2'b01) begin
        slot_memory[13'(address + 40'(i))] = data[i];
      end
    end
  endtask

  task automatic write_and_read(input bit [39:0] address, input int length, input bit verify);
    bit [7:0] data [$];
    for (int i = 0; i < length; i++) begin
      data.push_back(8'($urandom));
    end
    command(1'b1, verify, address, length, data);
    expect_write(address, data);
    predicted = data;
    use_predicted = 1'b1;
    command(1'b0, 1'b0, address, length, no_data);
    use_predicted = 1'b0;
  endtask

  task automatic wait_replies(input int limit = 20000);
    int waited = 0;
    @(negedge clk_div4);
    host_in_valid = 1'b0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge clk_div4);
      waited++;
    end
    if (expected.size() != 0) begin
      $error("%0d replies missing", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // The reference image must follow the lanes, so reads are predicted only
  // after the writes before them have been replied to.
  task automatic settle();
    wait_replies();
    repeat (20) @(posedge clk_div4);
  endtask

  bit [7:0] block [$];

  initial begin
    repeat (8) @(posedge clk_div4);
    @(posedge clk_div2);
    core_reset <= 1'b0;
    div_reset <= 1'b0;
    core_reset_div <= 1'b0;
    repeat (4) @(posedge clk_div4);

    // no control output is unknown after reset
    if ($isunknown({host_in_ready, host_out_valid, stg_req_valid, stg_rsp_ready, lane_req_valid,
                    lane_rsp_ready, evt_header_crc_error, evt_discard, evt_command, evt_error_reply})) begin
      $error("control output unknown after reset");
      errors++;
    end

    // aligned and unaligned writes and reads of the design memory
    for (int i = 0; i < 256; i++) begin
      block.push_back(8'(i * 7 + 3));
    end
    command(1'b1, 1'b1, 40'h00_0000_0000, 256, block);
    settle();
    command(1'b0, 1'b0, 40'h00_0000_0000, 256, no_data);
    settle();

    block.delete();
    for (int i = 0; i < 37; i++) begin
      block.push_back(8'($urandom));
    end
    command(1'b1, 1'b1, 40'h00_0000_1235, 37, block);
    settle();
    command(1'b0, 1'b0, 40'h00_0000_1220, 64, no_data);
    command(1'b0, 1'b0, 40'h00_0000_1236, 3, no_data);
    settle();

    // end rules and data CRC
    command(1'b1, 1'b1, 40'h00_0000_1240, 37, block, 0, 1'b1, 8'h00, 8'd4);
    command(1'b1, 1'b1, 40'h00_0000_1240, 37, block, 1, 1'b0, 8'h00, 8'd6);
    command(1'b1, 1'b1, 40'h00_0000_1240, 37, block, 40, 1'b0, 8'h00, 8'd6);
    command(1'b1, 1'b1, 40'h00_0000_1240, 37, block, -1, 1'b0, 8'h00, 8'd5);
    command(1'b1, 1'b1, 40'h00_0000_1240, 37, block, 0, 1'b0, 8'h55, 8'd3);
    command(1'b1, 1'b1, 40'h00_0000_1240, 0, no_data, 0, 1'b0, 8'h00, 8'd9);
    command(1'b1, 1'b0, 40'h00_0040_0000, 8, block[0:7], 0, 1'b0, 8'h00, 8'd10);
    command(1'b1, 1'b1, 40'h00_0000_1240, 37, block, 0, 1'b0, 8'h00, 8'd0, 1'b1);
    settle();
    command(1'b0, 1'b0, 40'h00_0000_1240, 37, no_data);
    settle();

    // unverified write with a bad CRC still writes
    command(1'b1, 1'b0, 40'h00_0000_2001, 20, block[0:19], 0, 1'b1, 8'h00, 8'd4);
    settle();
    command(1'b0, 1'b0, 40'h00_0000_2000, 24, no_data);
    settle();

    // staging memory, unaligned
    block.delete();
    for (int i = 0; i < 33; i++) begin
      block.push_back(8'($urandom));
    end
    command(1'b1, 1'b1, 40'h80_0001_0008, 33, block);
    settle();
    command(1'b0, 1'b0, 40'h80_0001_0000, 80, no_data);
    command(1'b1, 1'b1, 40'h80_0001_0009, 1, block[0:0]);
    settle();
    command(1'b0, 1'b0, 40'h80_0001_0008, 4, no_data);
    settle();

    // slot model
    block.delete();
    for (int i = 0; i < 48; i++) begin
      block.push_back(8'($urandom));
    end
    expect_write(40'h40_0000_0100, block);
    command(1'b1, 1'b1, 40'h40_0000_0100, 48, block);
    settle();
    command(1'b0, 1'b0, 40'h40_0000_0104, 40, no_data);
    settle();

    // long unaligned read over every lane
    write_and_read(40'h00_0000_4033, 1000, 1'b1);
    settle();
    command(1'b0, 1'b0, 40'h00_0000_4000, 1024, no_data);
    settle();

    // discards: target, protocol, packet type, reply address length, short
    odd_header(0, 8'h12, 16, 1'b1);
    odd_header(1, 8'h02, 16, 1'b1);
    odd_header(2, 8'h0C, 16, 1'b1);
    odd_header(2, 8'h4D, 16, 1'b1);
    odd_header(2, 8'h4C, 12, 1'b1);

    // unsupported, not authorised and too much data on reads
    odd_header(2, 8'h48, 16, 1'b0, 8'd2);
    odd_header(2, 8'h5C, 16, 1'b0, 8'd2);
    odd_header(7, 8'hC0, 16, 1'b0, 8'd10);
    odd_header(12, 8'h01, 16, 1'b0, 8'd10);
    odd_header(14, 8'h00, 16, 1'b0, 8'd10);
    command(1'b0, 1'b0, 40'h40_0000_1FF0, 32, no_data, 0, 1'b0, 8'h00, 8'd10);
    command(1'b0, 1'b0, 40'h00_003F_FFF8, 16, no_data, 0, 1'b0, 8'h00, 8'd10);
    command(1'b0, 1'b0, 40'h00_0000_2000, 8, no_data, 3, 1'b0, 8'h00, 8'd6);
    block.delete();
    for (int i = 0; i < 1025; i++) begin
      block.push_back(8'(i));
    end
    command(1'b1, 1'b0, 40'h00_0000_3000, 1025, block, 0, 1'b0, 8'h00, 8'd10);
    settle();

    // a write with no reply still writes
    block.delete();
    for (int i = 0; i < 40; i++) begin
      block.push_back(8'($urandom));
    end
    command(1'b1, 1'b1, 40'h00_0000_3100, 40, block, 0, 1'b0, 8'h00, 8'd0, 1'b0, 1'b0);
    settle();
    predicted = block;
    use_predicted = 1'b1;
    command(1'b0, 1'b0, 40'h00_0000_3100, 40, no_data);
    use_predicted = 1'b0;
    settle();
    $display("events: %0d header CRC, %0d discards, %0d commands, %0d error replies",
             header_crc_events, discard_events, command_events, error_events);
    if (header_crc_events != 1 || discard_events != 6) begin
      $error("event counts differ");
      errors++;
    end

    // back-to-back 256-byte verified writes
    lane_ready_percent = 100;
    first_reply_cycle = -1;
    replies = 0;
    reply_cycles.delete();
    block.delete();
    for (int i = 0; i < 256; i++) begin
      block.push_back(8'($urandom));
    end
    for (int n = 0; n < 64; n++) begin
      command(1'b1, 1'b1, 40'(32'h0001_0000 + 256 * n), 256, block);
    end
    settle();
    $display("%0.2f clk_div4 cycles per 256-byte write",
             real'(last_reply_cycle - first_reply_cycle) / 126.0);
    begin
      automatic int shortest = 1000;
      automatic int longest = 0;
      for (int i = 1; i < reply_cycles.size(); i++) begin
        shortest = reply_cycles[i] - reply_cycles[i-1] < shortest ? reply_cycles[i] - reply_cycles[i-1] : shortest;
        longest = reply_cycles[i] - reply_cycles[i-1] > longest ? reply_cycles[i] - reply_cycles[i-1] : longest;
      end
      $display("reply intervals %0d to %0d clk_div2 cycles", shortest, longest);
    end

    // lane backpressure and host_out backpressure with mixed traffic
    lane_ready_percent = 30;
    random_output = 1'b1;
    for (int n = 0; n < 12; n++) begin
      write_and_read(40'(32'h0002_0000 + 97 * n), 1 + 61 * n, n[0]);
    end
    settle();
    random_output = 1'b0;
    lane_ready_percent = 100;

    // core reset with words held in the lanes: status 1, late responses dropped
    quiet_lanes = 1'b1;
    block.delete();
    for (int i = 0; i < 256; i++) begin
      block.push_back(8'($urandom));
    end
    command(1'b1, 1'b1, 40'h00_0000_8000, 256, block, 0, 1'b0, 8'h00, 8'd1);
    command(1'b0, 1'b0, 40'h00_0000_8010, 100, no_data, 0, 1'b0, 8'h00, 8'd1);
    command(1'b1, 1'b0, 40'h80_0000_8000, 64, block[0:63]);
    @(negedge clk_div4);
    host_in_valid = 1'b0;
    repeat (40) @(posedge clk_div2);
    core_reset <= 1'b1;
    core_reset_div <= 1'b1;
    repeat (6) @(posedge clk_div2);
    core_reset <= 1'b0;
    core_reset_div <= 1'b0;
    quiet_lanes = 1'b0;
    settle();
    write_and_read(40'h00_0000_8008, 300, 1'b1);
    settle();

    // divided reset in mid-traffic drops everything, with no reply
    quiet_lanes = 1'b1;
    command(1'b1, 1'b1, 40'h00_0000_9000, 256, block);
    command(1'b0, 1'b0, 40'h00_0000_9000, 64, no_data);
    @(negedge clk_div4);
    host_in_valid = 1'b0;
    repeat (40) @(posedge clk_div2);
    div_reset <= 1'b1;
    repeat (8) @(posedge clk_div2);
    expected.delete();
    collected.delete();
    for (int k = 0; k < LANES; k++) begin
      lane_queue[k].delete();
    end
    staging_queue.delete();
    staging_due.delete();
    quiet_lanes = 1'b0;
    div_reset <= 1'b0;
    @(posedge clk_div2);
    write_and_read(40'h00_0000_9010, 77, 1'b1);
    settle();

    // A read response held across a core reset must not count for the next
    // read that gets the same entry and the same reply region.
    begin
      automatic int       first_tag;
      automatic int       late_count;
      automatic bit [7:0] late_data [$];
      response_t          late [LANES][$];
      block.delete();
      late_data.delete();
      for (int i = 0; i < 64; i++) begin
        block.push_back(8'($urandom));
        late_data.push_back(8'($urandom));
      end
      command(1'b1, 1'b1, 40'h00_0000_A000, 64, late_data);
      command(1'b1, 1'b1, 40'h00_0000_B000, 64, block);
      settle();
      quiet_lanes = 1'b1;
      first_tag = allocations % 32;
      command(1'b0, 1'b0, 40'h00_0000_A000, 64, no_data, 0, 1'b0, 8'h00, 8'd1);
      @(negedge clk_div4);
      host_in_valid = 1'b0;
      repeat (40) @(posedge clk_div2);
      core_reset <= 1'b1;
      core_reset_div <= 1'b1;
      repeat (6) @(posedge clk_div2);
      core_reset <= 1'b0;
      core_reset_div <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        late[k] = lane_queue[k];
        lane_queue[k].delete();
      end
      quiet_lanes = 1'b0;
      while (allocations % 32 != first_tag) begin
        command(1'b1, 1'b0, 40'h00_0000_C000, 8, block[0:7]);
        @(negedge clk_div4);
        host_in_valid = 1'b0;
        repeat (4) @(posedge clk_div4);
      end
      settle();
      quiet_lanes = 1'b1;
      predicted = block;
      use_predicted = 1'b1;
      command(1'b0, 1'b0, 40'h00_0000_B000, 64, no_data);
      use_predicted = 1'b0;
      @(negedge clk_div4);
      host_in_valid = 1'b0;
      repeat (40) @(posedge clk_div2);
      late_count = 0;
      for (int k = 0; k < LANES; k++) begin
        late_count += late[k].size();
        for (int i = late[k].size() - 1; i >= 0; i--) begin
          late[k][i].due = 0;
          lane_queue[k].push_front(late[k][i]);
        end
      end
      quiet_lanes = 1'b0;
      settle();
      if (late_count == 0) begin
        $error("no late responses were held");
        errors++;
      end
    end

    // A core reset ends the entry whose row waits in the crossbar with
    // status 1, but the read loaded behind it has sent nothing and still
    // completes.
    lane_ready_percent = 0;
    block.delete();
    for (int i = 0; i < 32; i++) begin
      block.push_back(8'($urandom));
    end
    command(1'b1, 1'b0, 40'h00_0000_D000, 32, block, 0, 1'b0, 8'h00, 8'd1);
    command(1'b0, 1'b0, 40'h00_0000_D100, 8, no_data);
    @(negedge clk_div4);
    host_in_valid = 1'b0;
    repeat (40) @(posedge clk_div2);
    core_reset <= 1'b1;
    core_reset_div <= 1'b1;
    repeat (6) @(posedge clk_div2);
    core_reset <= 1'b0;
    core_reset_div <= 1'b0;
    lane_ready_percent = 100;
    settle();

    $display("%0d replies checked", checked);
    if (checked < 100) begin
      $error("too few replies");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS bde_engine_tb");
    end else begin
      $display("FAIL bde_engine_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #8000000;
    $error("time-out");
    $finish;
  end

endmodule
